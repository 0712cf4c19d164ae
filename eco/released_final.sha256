# Digest of the released change order's final DEF, with the bridge's mend,
# without its header, written by scripts/def_digest.py from the change order
# rebuilt with flow/mend.tcl (run 026, 8 threads for the base and the mend, 4
# for the change); make signoff holds every rebuild of the released change
# order to it
7089b413549bf3d81b74312d8cb95d6b0837837fabd35517acaabf0e67284a96
