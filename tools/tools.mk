# Tools and their options, for the Makefile and flow/flow.mk

# Synthesis
SYNTH         := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_SUMMARY := grep -h -E 'FLOW-04[0-2]'

# Place and route
PNR           := laypnr
PNR_THREADS   := 8
PNR_RUN        = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_REPORT_THREADS := 2
PNR_REPORT_RUN  = $(PNR) -no_init -no_splash -exit -threads $(PNR_REPORT_THREADS)

# Simulation
SIMULATOR     := poppy
SIM_RUN        = $(SIMULATOR) sim
SIM_BENCH     := tools/sim.sh

# Equivalence
EQUIV         := eqcheck
EQUIV_THREADS := 8
EQUIV_WALL_S  := 3600
EQUIV_RUN      = tools/equiv.sh
