023 Release 1.3
===============

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
f0f30c5 in a folder beside the locked limits, with an empty build folder, on
8 threads. It took 183 minutes and ended with exit 0. It rebuilt the released
layout from the RTL to GDS and held it to release 1.2's digest, made the
change order and the metal revision on it, built the compact derivative in
``build/compact``, and ran the whole sign-off of all eight configurations
under the release bars with the own scripts beside them.

.. code-block:: text

   def_digest: PASS build/layout/final.def equals flow/footprints/released_final.sha256 (7fd41e461c26108b)
   SIGNOFF PASS lander_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_metal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every run judged the lock and passed it, and every ``record`` check passed
(17 or 18 figures within 2% of ``runs/signoff.csv``). Each ``report.json``
has ``release`` true.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF, at SS
     - Drop, power
     - Cells, cell area
     - Port skew, clock skew
   * - base, 1.0 GHz and grade
     - +87.6, +31.7 ps
     - +10.1, +23.9 ps
     - 2.06%, 2.23%; 57.1, 60.7 mW
     - 77,927, 12,259 um2
     - 15.7, 23.4 ps
   * - change order
     - +87.6, +31.7 ps
     - +10.1, +24.0 ps
     - 2.06%, 2.23%; 57.1, 60.7 mW
     - 78,146, 12,287 um2 (219 added)
     - 15.6, 22.9 ps
   * - metal revision
     - +87.6, +31.7 ps
     - +10.1, +24.2 ps
     - 2.06%, 2.23%; 57.1, 60.7 mW
     - 77,927, 12,259 um2 (0 changed)
     - 15.7, 23.4 ps
   * - compact derivative
     - +74.6, +25.2 ps
     - +11.1, +28.0 ps
     - 2.11%, 2.28%; 57.1, 60.6 mW
     - 78,664, 12,328 um2
     - 20.9, 27.3 ps

Own scripts, all passed:

.. code-block:: text

   equivalence: proved, 1012 compare points (base, change order, metal revision and compact derivative, each against its RTL)
   SCAN PASS: 17 chains, 14071 flops (base), 14101 (change order), 14061 (compact)
   PORT SKEW PASS: worst 15.6 ps (base), 15.5 ps (change order), 18.3 ps (compact), limit 30 ps
   shift phase and capture slow, typical, fast: PASS in every configuration
   spare cells: PASS (base, metal revision, compact)
   check_floorplan: PASS (base, compact)
   PASS abstracts match apart from comments and dates: outline, 273 pins, obstructions on 14 layers (change order, metal revision)
   compare_footprints: PASS 221.886 x 125.550 um against 246.564 x 125.550 um, 271 pins (east 67, north 20, south 38, west 146)
   ECO: 10 hold buffers
   Metal: no cell added, removed, moved or resized; 53 nets routed again

The compact derivative's final DEF has the same digest (``6bb88254``) as
run 022's, so ``compact.png`` drawn from run 022's DEF shows this layout. The
base, the metal revision and the compact derivative have the figures of runs
020 and 022; the change order's hold at FF rose from +9.0 ps (8.993) to
+10.1 ps with its hold repair, and its mutant count reads 28 of 30 and 18 of
20, as in release 1.2.

Not run: a second release run at another thread count, and any analysis of
the chip's M9 straps at other offsets.
