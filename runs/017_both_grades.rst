017 Both revisions signed off at both grades
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of run 016, built
from commit 5813353, on 8 threads. It ran the base revision's whole sign-off
under the 1.0 GHz limits and then under the 1.1 GHz grade's, with the own
scripts beside them. The change order's own scripts and its two whole runs
were then started by hand from the same build, with the own scripts beside
the runs, in the order that ``make signoff`` now takes (commit e7e3461), to
fit the session. ``--record`` renewed every configuration's row of
``runs/signoff.csv``, so the ``record`` check is not applicable in this run.
``make layout-reports eco-reports`` then wrote the flow's timing reports.

Results
-------

.. code-block:: text

   SIGNOFF PASS lander_pucch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lander_pucch_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lander_pucch_eco_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lander_pucch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_floorplan: PASS (53.5% at start, at most 55.0%)
   SLVT share 16.9% against at most 28%: pass
   equivalence: proved, 1012 compare points (final netlist against the RTL)
   SCAN PASS: 17 chains, 13938 flops, 256 bits through each
   RESET PASS on the RTL and the synthesized, placed and final netlists
   BENCH PASS (make gate-rules, each of the twelve runs)
   PORT SKEW PASS: worst 21.3 ps at register_file.fresh[50]$_DFF_P_/CLK (shift, slow), limit 30 ps, 6 reports
   check_scan_enable lander_pucch: PASS
   shift phase slow: PASS, typical: PASS, fast: PASS (clk_ring at 0, +100 and -100 ps)
   equivalence: proved, 1012 compare points (change order's final netlist against the patched RTL)
   SCAN PASS: 17 chains, 13968 flops, 256 bits through each
   PORT SKEW PASS: worst 21.2 ps at register_file.fresh[50]$_DFF_P_/CLK (shift, slow), limit 30 ps, 6 reports

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz grade
     - Run 014 (1.0 GHz)
   * - Setup at SS, func (sign-off)
     - +78.5 ps (``re_tlast`` to ``re_tready``)
     - +29.0 ps (cover rotator to discriminator)
     - +45.4 ps
   * - Hold at FF (sign-off)
     - +8.8 ps
     - +8.8 ps
     - +7.0 ps
   * - Port skew, clock skew, clock slew at TT
     - 23.4, 31.4, 22.6 ps
     - the same
     - 20.0, 25.6, 24.0 ps
   * - Power at TT, of it SRAMs (estimate)
     - 56.6, 45.2 mW
     - 60.2, 47.9 mW
     - 56.5, 45.2 mW
   * - Static drop on VDD (estimate)
     - 2.06%
     - 2.23%
     - 2.06%
   * - Synthesized, placed cells
     - 65,025, 76,014
     - the same
     - 63,662, 73,734
   * - Coverage, mutants
     - 99.0% lines, 97.5% branches; 29 of 30, 18 of 20
     - the same, at 0.909 ns
     - the same
   * - Latency, sweep
     - 952, 896 cycles
     - 952, 896 cycles at 0.909 ns
     - 952, 896 cycles
   * - Change order: setup at SS, hold at FF
     - +78.5 ps, +8.3 ps
     - +29.0 ps, +8.3 ps
     - +45.3 ps, +7.0 ps
   * - Change order: clamp path at SS (sign-off)
     - +192.2 ps
     - +101.2 ps
     - +117.7 ps (flow report)
   * - Change order: cells added, mutants
     - 212 (30 flops); 28 of 30, 18 of 20
     - the same
     - 203 (30 flops); 28 of 30, 18 of 20

The grade's bench, gate simulations, mutants and power workload ran at
0.909 ns from ``design_1100.json``. Sign-off's ``rtl`` check left 1,720 of
42,563 compare points of the base and 1,718 of 42,653 of the change order to
20,000 random cycles at both grades, the own proofs none.

The change order's first whole run at 1.0 GHz failed ``drc`` and ``lvs``
with "there is no file build/eco/final.gds": started by hand, it had not
built the change order's GDS, which ``make eco-signoff`` builds first. The
GDS was streamed and both change-order runs were made again in full, and
the figures above are theirs.

After this run the abstract was compared with release 1.0.1's, and 246
signal pins on the west, east and south edges had moved: the pin placer
had placed them anew for the netlist synthesized at 909 ps. The ring pins on
the north edge had not moved. Since a chip places the block by its pins, the
floorplan now takes every pin's place from release 1.0.1's final DEF
(commit 88a07b8), and the release run 018 was made on that layout. Its
figures lie within the ``record`` check's 2% of this run's (setup +28.6 ps
and hold +9.9 ps at 909 ps in a slack-only run, against +29.0 and +8.8 ps).
