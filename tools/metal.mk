# Tools of the metal revision, for metal/metal.mk

# Synthesis of the metal revision's logic alone, onto the spare cells' masters
METAL_LOGIC_SYNTH_SCRIPT := tools/metal_logic_synth.tcl
METAL_LOGIC_SYNTH_RUN     = $(SYNTH) $(METAL_LOGIC_SYNTH_SCRIPT)

# The change on the routed database, on the metal revision's own threads
METAL_PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(METAL_THREADS)
