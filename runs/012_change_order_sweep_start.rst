012 The change order with CLAMP_LIMIT taken at sweep start
==========================================================

The change order was made again on the routed base database of run 011
(whose synthesized netlist is unchanged), now with ``CLAMP_LIMIT`` copied at
sweep start and latched by the lane with the loop gains. ``make
eco-signoff SIGNOFF_FLAGS=--record`` ran in a checkout of commit b8e0e6a with
the layout of the base copied in (22 minutes, 8 jobs).

The new logic has 30 flops in three groups, each on an existing clock leaf
of the registers it sits among, and spliced into that leaf's scan chain:

.. code-block:: text

   ECO: leaf clknet_leaf_76_clk_core arrives at 246.3 ps, the mean 250.3 ps
   ECO: clk_register on clknet_leaf_76_clk_core
   ECO: clk_sweep on clknet_leaf_108_clk_core
   ECO: clk_context on clknet_leaf_22__014588_
   ECO: 203 cells added, 30 of them flops
   ECO: scan chain 1 grows from 867 to 887 flops
   ECO: scan chain 7 grows from 867 to 877 flops
   [INFO DRT-0199]   Number of violations = 0.
   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 20 changes: lane_detector.lane.clamp_latched[0]$_DFFE_PP_ (added), ...
   SIGNOFF FAIL lander_pucch_eco (not signed off): 27 passed; failed: frozen

The only failure was the configuration's list of flops allowed to join the
clock tree, which still named the ten ``CLAMP_LIMIT`` flops alone. With the
sweep and lane copies added to ``[frozen] except`` (commit 4f74f71) the
frozen check passed on the same database (6 of 6, 30 changes allowed). The
figures were recorded in ``runs/signoff.csv``.

A first try put the limit's flops on the leaf nearest the register file
(leaf 96, whose registers arrive at 269 ps against a mean of 250 ps). They
are reset through the scan bypass, so in shift they count as port registers,
and their arrival set the port skew at 25.6 ps. Taking the earliest leaf
within 30 um that clocks no port register brought it to 19.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Change order, run 010
     - Change order, run 012
   * - Cells added, moved, removed
     - 145, 0, 0
     - 203, 0, 0
   * - Setup slack, func, SS / FF (ps)
     - +40.6 / +116.7
     - +40.6 / +116.7
   * - Hold slack, FF (ps)
     - +6.8
     - +6.8
   * - Clamp path ``loop_prop_q`` to ``loop_prop_next_q``, SS (flow report)
     - +75.1 ps
     - +107.1 ps
   * - Clock skew, port skew, clock slew (ps)
     - 31.9, 25.6, 30.6
     - 25.7, 19.6, 28.9
   * - Scan chains grown
     - 12 (877)
     - 1 (887), 7 (877)
   * - IR drop VDD / VSS, power
     - 2.06% / 1.80%, 56.7 mW
     - 2.06% / 1.80%, 56.7 mW
   * - Mutants, coverage (lines, branches)
     - 28 of 30, 18 of 20; 98.7%, 97.3%
     - 28 of 30, 18 of 20; 99.0%, 97.6%

The own scripts passed: scan shift through 17 chains (13,968 flops), the
reset simulation on the patched synthesis and the changed netlist, and the
SLVT share (13.5%). The two revisions' abstracts compare equal (``make
compare-lef``). The bench of this checkout did not yet hold the short core
reset pulses and the clock gate rule run, which the release run 013 has.
