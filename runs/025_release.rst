025 Release 1.4
===============

Release run of all ten configurations: ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 7fb2e76 in a folder
beside the locked limits, with an empty build folder, on 8 threads. It took
200 minutes (12,007 s) and exited 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lander_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_metal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every report carries ``release: true`` and no check left unrun. Every run
judged and passed the lock, met the new goal of at least +9.0 ps on the worst
hold slack, and passed ``record`` against ``runs/signoff.csv`` (the compact
change order's rows from run 024).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS, 1.0 GHz / grade
     - Hold at FF
     - Drop, power (estimates), 1.0 GHz / grade
     - Cells added
   * - Base and metal revision
     - +87.6 / +31.7 ps
     - +10.1 ps
     - 2.06 / 2.23%, 57.1 / 60.7 mW
     - (metal: 0 changed)
   * - Change order
     - +87.6 / +31.7 ps
     - +10.1 ps
     - 2.06 / 2.23%, 57.1 / 60.7 mW
     - 219
   * - Compact derivative
     - +74.6 / +25.2 ps
     - +11.1 ps
     - 2.11 / 2.28%, 57.1 / 60.6 mW
     -
   * - Compact change order
     - +74.6 / +24.8 ps
     - +11.1 ps
     - 2.11 / 2.28%, 57.1 / 60.7 mW
     - 209

Digests and own scripts
-----------------------

.. code-block:: text

   def_digest: PASS build/layout/final.def equals flow/footprints/released_final.sha256 (7fd41e461c26108b)
   def_digest: PASS build/eco/final.def equals eco/released_final.sha256 (1f0685cb39faa395)
   def_digest: PASS build/metal/final.def equals metal/final.sha256 (eac5484c4b04421c)
   def_digest: PASS build/compact/layout/final.def equals flow/footprints/compact_final.sha256 (6bb8825415028b2a)
   def_digest: PASS build/compact/eco/final.def equals eco/compact_final.sha256 (4ab827f130ab375d)
   equivalence: proved, 1012 compare points (five final netlists: base, change order, metal, compact, compact change order)
   SCAN PASS: 17 chains, 14071 / 14101 / 14071 / 14061 / 14091 flops, 256 bits through each
   PORT SKEW PASS: worst 15.6 / 15.5 / 15.6 / 18.3 / 18.2 ps, limit 30 ps
   RESET PASS (14 netlists and the RTL)
   check_scan_enable lander_pucch: PASS (five layouts); shift phase and capture slow, typical, fast: PASS (five layouts)
   spare cells: PASS (five layouts)
   PASS abstracts match apart from comments and dates: outline, 273 pins, obstructions on 14 layers (change order, metal revision, compact change order, each against its base)
   compare_footprints: PASS 221.886 x 125.550 um against 246.564 x 125.550 um, 271 pins (north moved -2.400 um, south moved -2.400 um)

The released base, the released change order, the metal revision and the
compact base came out exactly as in release 1.3, and the compact change
order exactly as judged in run 024. The five equivalence proofs each proved
every compare point with ``scan_en`` held at 0; the change orders' against the
patched RTL. The gate-rule runs of the bench passed.

Not run here: the flat chip's timing, and any analysis of the chip's M9
straps at other offsets than the released ones.
