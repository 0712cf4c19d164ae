020 Release 1.2
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
e94fb21 with an empty build folder, on 8 threads, in 125 minutes. It
built the base revision from the RTL to GDS with its spare cells and the pins
of release 1.0.1, ran its whole sign-off under the 1.0 GHz limits and then
under the 1.1 GHz grade's, with the own scripts and the change order's build
and scripts beside them, then the change order's two whole runs with the
metal revision's build and scripts and the views beside them, then the metal
revision's two whole runs with its views beside them, every run under the
release bars. CI passed from a fresh clone of the same commit with an empty
``HOME`` in 16 minutes (936 s), while this run shared the machine.

The clone stood outside the project's parent folder, so the first run (base,
1.0 GHz) found no locked limits to compare and left ``lock`` not applicable.
The locked limits were made visible there before the second run, and the
other five runs compared and passed ``lock``. The same commit passes
``signoff run --only lock`` in all six configurations in the project's own
folder.

Results
-------

.. code-block:: text

   SIGNOFF PASS lander_pucch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: PASS
   SLVT share 16.1% against at most 28%: pass
   equivalence: proved, 1012 compare points, the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off (glitches on clocks and resets are not looked for); cells ignored: DECAP*, FILLER*, TAPCELL*; boxes, compared at their pins alone: 10
   SCAN PASS: 17 chains, 14071 flops, 256 bits through each
   RESET PASS: ring released at ring edge 16, core at core edge 170, 2000 core cycles checked
   BENCH PASS (make gate-rules, each of the twelve runs)
   PORT SKEW PASS: worst 15.6 ps at front_end.slices.strobe$_SDFF_PP0_/CLK (func, slow), limit 30 ps, 6 reports
   check_scan_enable lander_pucch: PASS
   shift phase slow: PASS, typical: PASS, fast: PASS (clk_ring at 0, +100 and -100 ps)
   capture slow: PASS, typical: PASS, fast: PASS
   spare cells: PASS (62 groups, 1249 cells, worst site 17.70 um from a group with a free flop)
   equivalence: proved, 1012 compare points, the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off (glitches on clocks and resets are not looked for); cells ignored: DECAP*, FILLER*, TAPCELL*; boxes, compared at their pins alone: 10 (change order's final netlist against the patched RTL)
   SCAN PASS: 17 chains, 14101 flops, 256 bits through each
   PORT SKEW PASS: worst 15.5 ps at front_end.slices.strobe$_SDFF_PP0_/CLK (func, slow), limit 30 ps, 6 reports
   SIGNOFF PASS lander_pucch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   equivalence: proved, 1012 compare points, the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off (glitches on clocks and resets are not looked for); cells ignored: DECAP*, FILLER*, TAPCELL*; boxes, compared at their pins alone: 10 (metal revision's final netlist against the patched RTL, with spare_g42_flop_0 named as STATUS bit 3)
   SCAN PASS: 17 chains, 14071 flops, 256 bits through each
   PORT SKEW PASS: worst 15.6 ps at front_end.slices.strobe$_SDFF_PP0_/CLK (func, slow), limit 30 ps, 6 reports
   spare cells: PASS (gates 969 free and 23 used, flops 132 free and 1 used)
   PASS abstracts match apart from comments and dates: outline, 273 pins, obstructions on 14 layers
   SIGNOFF PASS lander_pucch_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lander_pucch_metal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS abstracts match apart from comments and dates: outline, 273 pins, obstructions on 14 layers (metal revision against the base)

The clamp path was read by the sign-off timing script of the change order's
SS session, copied into a scratch folder with one ``report_checks`` from
``loop_prop_q`` to ``loop_prop_next_q`` added, on the same netlist, SPEF and
constraints. The first abstract line compares the change order's abstract
with the base's.

Each proof held ``scan_en`` at 0, proved all 1,012 compare points and left
none open (the proof passes only with every point proved). The change order's and the
metal revision's reset, scan-enable, shift-phase and capture checks passed as
the base's did. The base's abstract was also compared with release 1.0.1's
(run 014's ``build/views``) by ``scripts/compare_lef.py``: equal, so the pins
are where release 1.0.1 has them. Every report carries ``release: true`` and
no check left unrun. The ``record`` check found each main figure within 2% of
``runs/signoff.csv`` (written in run 019).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.0 GHz
     - Base, grade
     - Change order, 1.0 GHz / grade
     - Metal, 1.0 GHz / grade
   * - Setup at SS, func (sign-off)
     - +87.6 ps
     - +31.7 ps
     - +87.6 / +31.7 ps
     - +87.6 / +31.7 ps
   * - Hold at FF (sign-off)
     - +10.1 ps
     - +10.1 ps
     - +9.0 ps (8.993)
     - +10.1 ps
   * - Clamp path at SS (sign-off's parasitics)
     - 
     - 
     - +206.6 / +115.6 ps
     - 
   * - Port skew, clock skew, clock slew at TT
     - 15.7, 23.4, 23.8 ps
     - the same
     - 15.6, 22.9, 26.3 ps
     - 15.7, 23.4, 23.8 ps
   * - Power at TT, of it SRAMs (estimate)
     - 57.1, 45.2 mW
     - 60.7, 47.9 mW
     - 57.1 / 60.7 mW
     - 57.1 mW / 60.7 mW
   * - Static drop on VDD (estimate)
     - 2.06%
     - 2.23%
     - 2.06 / 2.23%
     - 2.06% / 2.23%
   * - Cells changed on the base
     - 
     - 
     - 209 added (30 flops), none moved
     - none (55 nets routed again)
   * - Mutants caught
     - 29 of 30, 18 of 20
     - the same
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Sign-off ``rtl`` check: compare points left to random cycles
     - 1,711 of 42,643
     - the same
     - 1,713 of 42,733
     - 1,712 of 42,646

The figures are those of run 019's layout, since the flow gives the same
layout from the same sources on the same thread count. Nothing failed and
nothing was left unchecked in this run, apart from the first run's ``lock``
above.
