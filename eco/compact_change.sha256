# Digest of the change order's final DEF on the compact footprint without its
# header, written by scripts/def_digest.py from the stage judged in run 024 (8
# threads for the base, 4 for the stage); make signoff holds every rebuild of
# the compact change order before the bridge's mend, to it
4ab827f130ab375d002dd7f8832827e196f80afa2ff1f2af99d612f306ec62c9
