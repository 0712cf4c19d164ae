027 Release 1.5
===============

Release run of all ten configurations with the bridge's mend: ``make
signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit cfd52f8 in a
folder beside the locked limits, with an empty build folder, on 8 threads.
It took 219 minutes (13,148 s) and exited 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lander_pucch: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_metal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every report carries ``release: true`` and no check left unrun. Every run
judged and passed the lock, met the goal of at least +9.0 ps on the worst
hold slack, and passed ``record`` against ``runs/signoff.csv``. The four base
configurations now judge ``frozen`` against the routed DEF before the mend
(base layers, placement, clock tree, ports, pins and outline, 0 changes)
with ``mend_cells`` 0, so each has 30 checks where release 1.4 had 29.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS, 1.0 GHz / grade
     - Hold at FF
     - Drop, power (estimates), 1.0 GHz / grade
     - Cells changed, nets routed again (sign-off's ``frozen``)
   * - Base
     - +87.6 / +31.7 ps
     - +10.1 ps
     - 2.06 / 2.23%, 57.1 / 60.7 mW
     - 0, 7 (against the routed base)
   * - Change order
     - +87.6 / +31.7 ps
     - +10.1 ps
     - 2.06 / 2.23%, 57.1 / 60.7 mW
     - 219 added, 336 (against the mended base)
   * - Metal revision
     - +87.6 / +31.7 ps
     - +10.1 ps
     - 2.06 / 2.23%, 57.1 / 60.7 mW
     - 0, 58 (against the mended base)
   * - Compact derivative
     - +74.6 / +25.2 ps
     - +11.1 ps
     - 2.11 / 2.28%, 57.1 / 60.6 mW
     - 0, 8 (against the routed compact base)
   * - Compact change order
     - +74.6 / +24.8 ps
     - +11.1 ps
     - 2.11 / 2.28%, 57.1 / 60.7 mW
     - 209 added, 331 (against the mended compact base)

Every figure but the synthesized cell count and the rerouted nets equals
release 1.4's (run 025). The synthesis of ``rtl/``, which sign-off reads,
gives 65,242 cells (65,225 with the change order's patch, 65,202 with the
metal revision's) against 65,533 for the RTL of the base layers, from which
every layout is made. Sign-off's ``rtl`` check left 1,715 of 42,643 compare
points to 20,000 random cycles on the base (1,711 in release 1.4).

Digests and own scripts
-----------------------

.. code-block:: text

   def_digest: PASS build/layout/8_route.def equals flow/footprints/released_route.sha256 (7fd41e461c26108b)
   def_digest: PASS build/layout/final.def equals flow/footprints/released_final.sha256 (7c21e85080f7843a)
   def_digest: PASS build/eco/change/final.def equals eco/released_change.sha256 (1f0685cb39faa395)
   def_digest: PASS build/eco/final.def equals eco/released_final.sha256 (7089b413549bf3d8)
   def_digest: PASS build/metal/change/final.def equals metal/change.sha256 (eac5484c4b04421c)
   def_digest: PASS build/metal/final.def equals metal/final.sha256 (809d9cdd2cddae78)
   def_digest: PASS build/compact/layout/8_route.def equals flow/footprints/compact_route.sha256 (6bb8825415028b2a)
   def_digest: PASS build/compact/layout/final.def equals flow/footprints/compact_final.sha256 (af82c8e0c562d514)
   def_digest: PASS build/compact/eco/change/final.def equals eco/compact_change.sha256 (4ab827f130ab375d)
   def_digest: PASS build/compact/eco/final.def equals eco/compact_final.sha256 (447332a8d3af6af6)
   equivalence: proved, 1012 compare points (five final netlists against rtl/, the revisions' against their patched copies)
   SCAN PASS: 17 chains, 14071 / 14101 / 14071 / 14061 / 14091 flops, 256 bits through each
   PORT SKEW PASS: worst 15.6 / 15.5 / 15.6 / 18.3 / 18.2 ps, limit 30 ps
   RESET PASS (the RTL and every netlist)
   spare cells: PASS (five layouts)
   compare_footprints: PASS 221.886 x 125.550 um against 246.564 x 125.550 um, 271 pins

Each layout came out as in release 1.4 before the mend and equal to run
026's digest after it. The gate-rule runs of the bench, the shift phase and
capture checks at three corners and the abstract comparisons passed.

Not run here: the flat chip's timing, any analysis of the chip's M9 straps
at other offsets than the released ones, and CI, which runs on the landing.
