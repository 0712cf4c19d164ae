022 Compact derivative signed off, and the change order's hold
===============================================================

The compact derivative's trial 5 layout (run 021, commit 5e74203) was taken
as its final layout and judged by whole sign-off runs at both grades, and by
the own scripts on its final netlist. The change order was remade with the
hold repair of its own paths (commit 19aa67d) and judged at the grade with
``--only slack,electrical,frozen,goals``. Sign-off ran on 8 threads, the own
scripts on 2 (8 for the equivalence proof).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lander_pucch_compact_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lander_pucch_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.0 GHz run failed only ``record``, since ``runs/signoff.csv`` had no row
for the new configuration. The grade's run was made with ``--record``, and the
1.0 GHz figures were recorded by a run of the checks that measure them
(``design``, ``bench``, ``size``, ``placement``, ``routing``, ``power``,
``slack``, ``constrained``, ``exceptions``), all of which passed. Both rows
were committed before the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released footprint (run 020)
     - Compact, 1.0 GHz
     - Compact, grade
   * - Die
     - 30,956 um2
     - 27,858 um2
     - the same
   * - Setup at SS, func
     - +87.6 ps, +31.7 ps at the grade
     - +74.6 ps
     - +25.2 ps
   * - Hold at FF, at SS
     - +10.1 ps, +23.9 ps
     - +11.1 ps, +28.0 ps
     - the same
   * - Clock skew, port skew (sign-off), clock slew
     - 23.4, 15.7, 23.8 ps
     - 27.3, 20.9, 24.9 ps
     - the same
   * - Static drop (estimate)
     - 2.06%, 2.23% at the grade
     - 2.11%
     - 2.28%
   * - Power (estimate)
     - 57.1 mW, 60.7 mW at the grade
     - 57.1 mW
     - 60.6 mW
   * - Cell area, placed cells, utilization
     - 12,259 um2, 77,927, 62.0%
     - 12,328 um2, 78,664, 69.2%
     - the same
   * - Wire length
     - 437,682 um (run 019 record)
     - 428,558 um
     - the same
   * - Mutants, coverage
     - 29 of 30 and 18 of 20; 99.0%, 97.6%
     - 29 of 30 and 18 of 20; 99.0%, 97.6%
     - the same

The worst hold at FF is a write-data input of a buffer SRAM
(``front_end.despreader.write_data[24]`` into ``macro[4]``). The routed
repair's 12 ps margin held on every register path. The ``rtl`` check left
1,712 of 42,635 compare points to 20,000 random cycles, as on the released
footprint.

Own scripts
-----------

.. code-block:: text

   equivalence: proved, 1012 compare points (make FOOTPRINT=compact equiv-final)
   SCAN PASS: 17 chains, 14061 flops, 256 bits through each
   RESET PASS (RTL, synthesized, placed and final netlists)
   check_floorplan: PASS (utilization 60.4% at the start, 271 pins on their sides, regions west 70%, band 44%, east 71% at placement)
   SLVT share 18.9% against at most 28%: pass
   PORT SKEW PASS: worst 18.3 ps at front_end.control.beat_closing$_SDFF_PP0_/CLK (func, slow), limit 30 ps, 6 reports
   check_scan_enable lander_pucch: PASS (14061 scan flops through at most 15 buffers)
   shift phase slow, typical, fast: PASS; capture slow, typical, fast: PASS
   spare cells: PASS (57 groups, 1149 cells, worst site 17.70 um from a group with a free flop)
   compare_footprints: PASS 221.886 x 125.550 um against 246.564 x 125.550 um, 271 pins (east 67, north 20, south 38, west 146)

``make gate-rules`` runs on the RTL, which the derivative shares, and was
not run again here.

The change order's hold
-----------------------

.. code-block:: text

   ECO: 310 ends on the changed leaves and new paths, 10 under 12 ps of hold
   ECO: lane_detector.detector.first_stage\[9\]$_DFF_P_/SI hold 8.7 ps, now 20.4 ps
   ECO: 10 hold buffers
   figures: period_ns=0.909 setup_slack_ns=0.031675 hold_slack_ns=0.010072 eco_cells=219

The ten ends were scan inputs on the three leaves that the new flops load,
the worst the detector's ``first_stage[8]`` to ``first_stage[9]`` hop that
set release 1.2's 8.993 ps. With a buffer each, sign-off at the grade read
+10.1 ps of hold at FF and +31.7 ps of setup, ``frozen`` passed with the 30
new flops excepted, and the goal counted 219 cells. The ``eco_cells`` figure
was recorded again at both grades (``--only frozen,goals --record``).

Not run here: the change order's whole runs, its own scripts and equivalence
proof on the remade netlist, which the release run makes.
