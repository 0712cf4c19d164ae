021 Release 1.2 rebuilt, and the compact derivative's trials
============================================================

The release 1.2 layout was rebuilt from the sources of commit e94fb21 with an
empty build folder, on 8 threads, and again through the flow that takes a
footprint settings file (commits e8352a0 and 5e74203). Both rebuilds gave the
same placed and final DEF, whose digests without the header are now kept in
``flow/footprints``. The same layout gave the regional cell areas from which
the specification's Compact derivative section derives the widths.

The compact derivative was then placed and routed globally in five trials,
each judged at placement and global route at 909 ps, SS (flow timing), on 8
threads. Trial 3 and trial 5 were routed in full, and sign-off ran
``--only slack,electrical`` at the 1.1 GHz grade on both.

.. list-table::
   :header-rows: 1

   * - Trial
     - Band cap, density target
     - Placement
     - Global route, setup and hold
     - Overflow at the end, tightest area
   * - 1
     - none, 0.70
     - +40.6 ps
     - +9.2, +8.4 ps
     - 6 tracks on 6 edges (M2, M4, M6) at x = 45 to 46 um, y = 56 to
       61 um, 106%
   * - 2
     - 60%, 0.72
     - stopped at legalization (DPL-0033)
     -
     -
   * - 3
     - 65%, 0.72
     - +37.0 ps
     - +11.2, +6.9 ps
     - none, 86%
   * - 4
     - 65%, 0.77
     - +39.2 ps
     - +10.0, +7.3 ps
     - none, 92%
   * - 5
     - 65%, 0.77, scan-enable rebuild mended
     - +45.1 ps
     - +5.2, +8.1 ps
     - none, 88%

Trial 1 spread the east's logic into the band's west end, under the first
SRAM column, where the released band is already busiest, and global routing
ended over capacity there. The band was then capped for global placement.
A cap of 60% (trial 2) stopped the legalizer, which reads the cap as a hard
blockage over the taps and spare cells beneath it (``DPL-9532 ... 598 of them
are fixed and lie under a placement blockage``), so the cap now goes once
global placement is done. With the cap at 65% the placer reported a least
feasible density of 0.736 (0.584 released), and the target was raised from
0.72 to 0.77 to keep the released 3.6 points of headroom. Both routed without
overflow.

Trial 3's sign-off at the grade read +32.5 ps of setup and +11.2 ps of hold
but failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 84 pins over; worst spare_g53_flop_0/SE 0.3668 ns (at most 0.32)

Global placement had buffered ``scan_en`` through a pair of inverters, and
the scan-enable rebuild, which followed buffers alone, found only the 125 SE
pins in front of them (124 spare flops and an inverter). It grouped those 125
over the whole die, so the spare flops hung on nine long nets that repair may
not touch. The rebuild now follows inverters too, counting their parity, and
stops on an odd one. In trial 5 it found 14,061 SE pins, and sign-off at the
grade passed ``slack`` and ``electrical``:

.. code-block:: text

   figures: period_ns=0.909 setup_slack_ns=0.025156 hold_slack_ns=0.011097

Trial 5's routed repair at the 12 ps margin inserted 2,267 hold buffers (the
released repair at 9 ps, 1,427) and ended at +12.8 ps of setup and +12.0 ps
of hold in the flow. The router left no violation. The spare groups came
out at 57 (1,149 cells, 136.3 um2), every site within 17.7 um of one, and
the floorplan check read ``regions: west 70% of 4118 um2, band 44% of 3772
um2, east 71% of 9470 um2`` at placement.

The released footprint's rebuilds after each shared script changed (band cap,
finer gap search, inverter pairs, the stale congestion report deleted before
global route) kept the placed DEF at digest ``2e67d8c6`` and the final DEF
at ``7fd41e46``.
