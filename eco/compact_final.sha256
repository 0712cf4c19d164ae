# Digest of the compact change order's final DEF, with the bridge's mend,
# without its header, written by scripts/def_digest.py from the change order
# rebuilt with flow/mend.tcl (run 026, 8 threads for the base and the mend, 4
# for the change); make signoff holds every rebuild of the compact change
# order to it
447332a8d3af6af60181ee42bbc886eb7fc3ae78eb5071dfbe9fe4537c94b5d3
