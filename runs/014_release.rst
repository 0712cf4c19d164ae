014 Release 1.0.1
=================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
3b0c627 with an empty build folder, on 8 threads, in 56 minutes. It built the
base revision from the RTL to GDS, ran its whole sign-off under the release
bars and the own scripts, made the change order on that routed database and
ran its own scripts and whole sign-off under the release bars, then wrote the
hand-off views of both revisions and compared their abstracts. ``make
layout-reports eco-reports`` then wrote the flow's timing reports in the
same build folder, and ``flow/picture.tcl`` the picture of the routed layout
(``final.png``).

Cause
-----

The bench, made to follow the core period, found at 0.909 ns and then in a
denser sweep at 1.0 ns that a ring write could be made a second time after a
short core reset, with the ring node's data register already holding the
response, so that zero was stored (review case C3). The core's request
synchronizer now runs through a core reset, and a request still up when the
core leaves reset is refused with an error. The netlist grew from 63,561 to
63,662 cells, which the floorplan's derivation from cell area turned into one
more site column and a die of 30,962.9 um2, over the limit of 30,957 um2. The
floorplan now keeps the outline frozen with the RTL and stops on a netlist
that fills more than 53.5% of it. On the new layout the repair had left one
clock gate on the ``scan_mode`` port itself, so the change order's script
now takes the rebuilt reset's ``scan_mode`` from any buffer of the port.

Results
-------

.. code-block:: text

   SIGNOFF PASS lander_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: PASS
   SLVT share 12.6% against at most 28%: pass
   equivalence: proved, 1012 compare points, ... (final netlist against the RTL)
   SCAN PASS: 17 chains, 13938 flops, 256 bits through each
   RESET PASS: ring released at ring edge 16, core at core edge 170, 2000 core cycles checked
   BENCH PASS (make gate-rules, each of the twelve runs)
   equivalence: proved, 1012 compare points, ... (change order's final netlist against the patched RTL)
   SCAN PASS: 17 chains, 13968 flops, 256 bits through each
   SIGNOFF PASS lander_pucch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS abstracts match apart from comments and dates: outline, 273 pins, obstructions on 14 layers

Both reports carry ``release: true`` and no check left unrun. The die-area
goal (at most 30,957 um2) passed at 30,956.1 um2 in both, and the ``record``
check found every main figure equal to ``runs/signoff.csv``, which a working
build of the same sources had written. The reset simulation passed on the
RTL and on the synthesized, placed and final netlists of the base, and on
the synthesized and final netlists of the change order. The sign-off
command's ``rtl`` check left 1,713 of 42,563 compare points of the base and
1,714 of 42,653 of the change order to 20,000 random cycles, the own proofs
none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 013
     - Base, run 014
     - Change order, run 014
   * - Setup slack, func, SS / FF (ps)
     - +40.6 / +116.7
     - +45.4 / +117.4
     - +45.3 / +117.4
   * - Hold slack, FF / SS (ps)
     - +6.7 / +20.0
     - +7.0 / +16.7
     - +7.0 / +16.7
   * - Flow report, func SS, setup / hold (ps)
     - +33.6 / +20.0
     - +33.6 / +16.0
     - +36.1 / +16.1
   * - Clock skew, port skew, clock slew (ps)
     - 25.5, 18.9, 22.8
     - 25.6, 20.0, 24.0
     - 25.6, 20.0, 28.3
   * - IR drop VDD / VSS, power at TT
     - 2.06% / 1.80%, 56.7 mW
     - 2.06% / 1.80%, 56.5 mW
     - 2.06% / 1.80%, 56.5 mW
   * - Cells after synthesis, placed
     - 63,561, 73,884
     - 63,662, 73,734
     - 63,911 (patched RTL), 73,937 (203 added)
   * - Mutants caught, coverage (lines, branches)
     - 29 of 30, 18 of 20; 99.0%, 97.5%
     - 29 of 30, 18 of 20; 99.0%, 97.5%
     - 28 of 30, 18 of 20; 99.0%, 97.6%

The change order added 203 cells (30 flops), moved none, and grew scan
chains 1, 2 and 15 from 867 to 877 flops. The survivors are those of run 013
(base 20, 92 and 102, and the change order's 5), listed with their reasons
in ``doc/verification.rst``. The bench of this run holds 796 core-reset
trials near a ring access. Runs at ``+period_ns=0.909`` are not part of
sign-off; all twelve passed there on these sources (``doc/verification.rst``,
Faster core clock).
