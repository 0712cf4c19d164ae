018 Release 1.1
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
88a07b8 with an empty build folder, on 8 threads, in 90 minutes. It built
the base revision from the RTL to GDS with the pins of release 1.0.1, ran its
whole sign-off under the 1.0 GHz limits and then under the 1.1 GHz grade's,
both under the release bars, with the own scripts and the change order's
build and scripts beside them, then ran the change order's two whole runs
under the release bars with the hand-off views beside them.
``make layout-reports eco-reports`` then wrote the flow's timing reports in
the same build folder. CI passed from a fresh clone of the same commit with
an empty ``HOME`` in 23 minutes, while this run shared the machine.

Results
-------

.. code-block:: text

   SIGNOFF PASS lander_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: PASS
   SLVT share 18.1% against at most 28%: pass
   equivalence: proved, 1012 compare points, ... (final netlist against the RTL)
   SCAN PASS: 17 chains, 13938 flops, 256 bits through each
   RESET PASS: ring released at ring edge 16, core at core edge 170, 2000 core cycles checked
   BENCH PASS (make gate-rules, each of the twelve runs)
   PORT SKEW PASS: worst 17.3 ps at front_end.control.bank_complete_a[54]$_DFF_P_/CLK (shift, slow), limit 30 ps, 6 reports
   check_scan_enable lander_pucch: PASS
   shift phase slow: PASS, typical: PASS, fast: PASS (clk_ring at 0, +100 and -100 ps)
   equivalence: proved, 1012 compare points, ... (change order's final netlist against the patched RTL)
   SCAN PASS: 17 chains, 13968 flops, 256 bits through each
   PORT SKEW PASS: worst 17.5 ps at front_end.control.bank_complete_a[54]$_DFFE_PP_/CLK (shift, slow), limit 30 ps, 6 reports
   SIGNOFF PASS lander_pucch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS abstracts match apart from comments and dates: outline, 273 pins, obstructions on 14 layers

The last line compares the two revisions' abstracts. The base's abstract
was also compared with release 1.0.1's (run 014's ``build/views``) by
``scripts/compare_lef.py``, with the same result, so the pins are where
release 1.0.1 has them. Every report carries ``release: true`` and no check
left unrun. The
``record`` check found each main figure within 2% of ``runs/signoff.csv``,
which run 017 wrote on the layout before the pins were frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.0 GHz
     - Base, grade
     - Change order, 1.0 GHz
     - Change order, grade
   * - Setup at SS, func (sign-off)
     - +79.5 ps
     - +28.6 ps
     - +79.5 ps
     - +28.5 ps
   * - Hold at FF (sign-off)
     - +9.9 ps
     - +9.9 ps
     - +9.0 ps
     - +9.0 ps
   * - Clamp path at SS (sign-off)
     - (one wire, +844.4 ps)
     - (+753.4 ps)
     - +195.8 ps
     - +104.8 ps
   * - Port skew, clock skew, clock slew at TT
     - 17.6, 25.0, 23.1 ps
     - the same
     - 17.6, 25.0, 27.8 ps
     - 17.6, 25.0, 27.8 ps
   * - Power at TT, of it SRAMs (estimate)
     - 56.8, 45.2 mW
     - 60.3, 47.9 mW
     - 56.8, 45.2 mW
     - 60.4, 47.9 mW
   * - Static drop on VDD, VSS (estimate)
     - 2.06%, 1.80%
     - 2.23%, 1.95%
     - 2.06%, 1.80%
     - 2.23%, 1.95%
   * - Cells: synthesized, placed (added)
     - 65,025, 76,400
     - the same
     - 65,394, 76,612 (212)
     - the same
   * - Coverage, mutants
     - 99.0% / 97.5%; 29 of 30, 18 of 20
     - the same at 0.909 ns
     - 99.0% / 97.6%; 28 of 30, 18 of 20
     - the same at 0.909 ns
   * - Compare points left to random cycles by ``rtl``
     - 1,716 of 42,563
     - the same
     - 1,719 of 42,653
     - 1,719 of 42,653

Against run 017, on the layout whose pins had moved, setup at the grade
went from +29.0 to +28.6 ps and hold at FF from +8.8 to +9.9 ps, within the
``record`` check's 2% of the period. The worst path at the grade is now the
derotation rotator into the detector's ``term_qq`` product. Both change
order runs added the same 212 cells, none moved, and the frozen checks found
no other change.
