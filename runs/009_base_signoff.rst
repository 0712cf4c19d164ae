009 Whole sign-off of the base revision
=======================================

``make signoff`` ran at commit 496d0cc on a layout built from an empty build
folder (``make route gds layout-reports views`` first, about 3 minutes on 8
threads). The layout was the same as in runs 007 and 008, netlist, DEF and
timing reports alike. The sign-off command took 15 minutes with 8 jobs, and
the own scripts under a minute.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 246 s
   PASS  ir           2 of 2 items passed, 673 s
   PASS  gatesim      24 of 24 items passed, 726 s
   PASS  drc          3 of 3 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lander_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: PASS
   SLVT share 13.5% against at most 28%: pass
   SCAN PASS: 17 chains, 13938 flops, 256 bits through each
   RESET PASS: ring released at ring edge 16, core at core edge 170, 2000 core cycles checked

The base revision is signed off with this run. Not applicable were the frozen
check (no change order yet), antennas (the kit has no rules), rebuilt views
(none is committed), levels (one level) and faults (none listed). All 17
figures lay within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
   * - Setup slack, func, SS / TT / FF (ps)
     - +40.6 / +101.0 / +116.7
   * - Hold slack, SS / TT / FF (ps), both modes
     - +20.0 / +12.4 / +6.7
   * - Setup slack, shift, SS (ps)
     - +5493
   * - Clock skew, port skew, clock-pin slew at TT (ps)
     - 25.5, 18.9, 22.8
   * - Static drop, VDD / VSS (estimate)
     - 2.06% (14.4 mV) / 1.80%
   * - Power at TT on the workload (estimate)
     - 56.7 mW, 45.2 mW of it in the SRAMs
   * - Cells: synthesis, placed
     - 63,561, 73,884
   * - Die, core
     - 246.56 x 125.55 um (30,956 um2), 242.24 x 121.23 um
   * - Coverage, lines / branches
     - 98.7% / 97.3%
   * - Mutants caught
     - 28 of 30, 18 of 20

The KLayout deck ran on 65 of the die's 325 windows, as the command draws
them, so the other windows were not checked by it. Power, drop and the SRAM
paths rest on the SRAMs' typical-only views and are estimates.
