013 Release 1.0
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
6606180 with an empty build folder, on 8 threads, in 40 minutes. It built the
base revision from the RTL to GDS, ran its whole sign-off under the release
bars and the own scripts, made the change order on that routed database and
ran its own scripts and whole sign-off under the release bars, then wrote the
hand-off views of both revisions and compared their abstracts. ``make
layout-reports eco-reports`` then wrote the flow's timing reports in the
same build folder.

.. code-block:: text

   SIGNOFF PASS lander_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: PASS
   SLVT share 13.5% against at most 28%: pass
   SCAN PASS: 17 chains, 13938 flops, 256 bits through each
   RESET PASS: ring released at ring edge 16, core at core edge 170, 2000 core cycles checked
   BENCH PASS (make gate-rules, each of the twelve runs)
   SCAN PASS: 17 chains, 13968 flops, 256 bits through each
   SIGNOFF PASS lander_pucch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS abstracts match apart from comments and dates: outline, 273 pins, obstructions on 14 layers

Both reports carry ``release: true`` and no check left unrun. The die-area
goal of the frozen RTL's outline (at most 30,957 um2) passed at 30,956.1 um2
in both, and the ``record`` check found every main figure within 2% of
``runs/signoff.csv``. The reset simulation passed on the RTL and on the
synthesized, placed and final netlists of the base, and on the synthesized
and final netlists of the change order. The worst slacks, mean clock
arrivals and path slacks of every flow timing report equalled those of the
working build behind runs 011 and 012, so the flow repeats exactly at a
fixed thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Change order
   * - Setup slack, func, SS / FF (ps)
     - +40.6 / +116.7
     - +40.6 / +116.7
   * - Hold slack, FF (ps)
     - +6.7
     - +6.8
   * - Clock skew, port skew, clock slew (ps)
     - 25.5, 18.9, 22.8
     - 25.7, 19.6, 28.9
   * - IR drop VDD / VSS, power at TT
     - 2.06% / 1.80%, 56.7 mW
     - 2.06% / 1.80%, 56.7 mW
   * - Cells after synthesis, placed
     - 63,561, 73,884
     - 63,974 (patched RTL), 74,087 (203 added)
   * - Mutants caught, coverage (lines, branches)
     - 29 of 30, 18 of 20; 99.0%, 97.5%
     - 28 of 30, 18 of 20; 99.0%, 97.6%

The survivors are listed with their reasons in ``doc/verification.rst``. The
change order's mutant 5 was judged by a copy of its RTL with bit 8 of the
sweep copy flipped as a constant, which fails seven runs, while the drawn
inversion of the register's output toggles the held bit and is read after an
even number of cycles.
