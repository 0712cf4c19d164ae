# Tools of the change order, for eco/eco.mk

# Synthesis of the change order's logic alone
ECO_LOGIC_SYNTH_SCRIPT := tools/eco_logic_synth.tcl
ECO_LOGIC_SYNTH_RUN     = $(SYNTH) $(ECO_LOGIC_SYNTH_SCRIPT)

# The change on the routed database, on the change order's own threads
ECO_PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(ECO_THREADS)
