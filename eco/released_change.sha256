# Digest of release 1.3's change order final DEF (on the released footprint)
# without its header, written by scripts/def_digest.py from the change order
# rebuilt from commit f0f30c5 (run 024, 8 threads); make signoff holds every
# rebuild of the released change order before the bridge's mend, to it
1f0685cb39faa39580363ab63b0f83d7c8110f84a4b0e9b99a60cae2e750db7b
