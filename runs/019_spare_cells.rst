019 Spare cells, the change order remade and the metal trial
=============================================================

The base revision was rebuilt from commit c769247 with the spare cell groups
and the revision byte, closed at 909 ps as in release 1.1, and the change
order and the metal revision were made on its routed database. The layout
stages ran on 8 threads, the change and metal stages on 4. Sign-off ran
``--only slack,electrical`` under both grades, one whole base run, and the
metal revision's first whole runs at both grades with ``--record``. The
fixes that the run found landed in commit e2ecc0e, and the metal stage and
its frozen and goal checks were run again on it.

Floorplan and layout
--------------------

.. code-block:: text

   Spares: 62 groups (grid 28 channel 8 dense 12 gap 14), every site within 18.0 um of one
   Spares: 1249 cells in 62 groups, 9 of them clk_ring flops, fixed
   Floorplan: spare cells 147.9 um2, utilization at start with them 54.2%
   PASS distance: 1478714 placement sites, 62 of 62 groups with a free flop, worst site at (198.531, 77.355) um is 17.70 um from group 32, 0 beyond 20 um
   Clock tree: 133 spare flops kept again

The revision wrapper's tie cells take the netlist from 53.5% to 53.7% of the
frozen core, and the spares to 54.2%. The 133 spare flops joined the chains
(16 core chains of 874 or 875 flops, the ring chain of 79) and the tree's
ungated leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 018)
     - With spares (this run)
   * - Placement, setup at SS, 909 ps (flow)
     - +38.1 ps
     - +30.5 ps
   * - Global route, setup and hold (flow)
     - +10.2, +5.6 ps
     - +18.8, +6.1 ps
   * - Global route overflow
     - 0
     - 4 tracks over the adjusted capacity on 4 edges (M4, M6), free
       tracks left
   * - Router violations
     - 0
     - 0
   * - Setup at SS, func, 1.0 GHz (sign-off)
     - +79.5 ps
     - +87.6 ps
   * - Setup at SS, func, grade (sign-off)
     - +28.6 ps
     - +31.7 ps
   * - Hold at FF (sign-off)
     - +9.9 ps
     - +10.1 ps
   * - Cell area (sign-off)
     - 11,999 um2
     - 12,259 um2
   * - SLVT share of the final netlist
     - 18.1%
     - 16.1%

No slack was lost to the spare cells: every sign-off margin is a few
picoseconds better than release 1.1's, which is the spread of a new
placement rather than a gain from the spares. The worst path at 1.0 GHz is
still ``re_tlast`` to ``re_tready``. The overflow is against the 25%
adjustment that global routing keeps in hand, in the band next to bank
column 1, and the router finished clean.

The whole base run at 1.0 GHz passed 28 checks (structure, equivalence and
crossings included, with the spares in the netlist) and failed only
``record``: the cell area rose 2.2% against runs/signoff.csv and the
excepted endpoints by two. Both grades' and the change order's rows were
written again with ``--only placement,exceptions --record``.

Change order
------------

.. code-block:: text

   ECO: 209 cells added, 30 of them flops
   ECO: revision bit 0 moved to its TIEHI
   ECO: new cells legalized, the furthest 4.0 um from its start
   ECO: scan chain 15 grows from 874 to 884 flops
   ECO: scan chain 2 grows from 875 to 885 flops
   ECO: scan chain 7 grows from 874 to 884 flops
   ECO: 293 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The clamp logic no longer decodes ID bit 0, so it takes 209 cells against
212 in release 1.1. The flow's timing at 909 ps reads +23.0 ps at SS and
+8.5 ps of hold at FF, as the base. Its equivalence proof passed.

Metal trial
-----------

The metal stage mapped the logic of ``STATUS`` bit 3, synthesized to the
spare types alone, onto spares of nine groups by the register file and the
bridge (``g39`` took eight cells, ``g28`` five, ``g29`` three), each within
17.0 um of the place it wanted, and the new register onto
``spare_g42_flop_0``.

.. code-block:: text

   Metal: 24 cells of new logic, 1 of them flops
   Metal: revision bit 1 moved to its TIEHI
   Metal: no cell added, removed, moved or resized
   Metal: 53 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Paths through the new logic at 909 ps, both corners loaded (flow's
extraction):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``ring_node.address[3]`` to ``bridge_core.read_data[3]`` (read-back),
       setup
     - +216.2 ps
   * - ``ring_node.address[7]`` to the new register, setup
     - +355.8 ps
   * - new register to the next flop on its chain, hold
     - +31.6 ps
   * - ``bridge_core.acknowledge`` to ``bridge_core.read_data[3]``, hold
     - +60.5 ps

No path needed a spare buffer. Three faults came out of the trial, each
fixed before the base was taken as final:

- The first mapping put the new register on a ``clk_ring`` spare flop of the
  same master. The stage now leaves the ring flops out for a core register.
- The own equivalence proof could not pair the 132 free spare flops, nor
  ``STATUS`` bit 3 with the spare that holds it (inconclusive, 4,016 golden
  registers unknown). The proof's copy now ties the free spare flops'
  outputs low, since they feed scan inputs alone, and the metal stage names
  the spare that holds each new register. The base, change order and metal
  netlists were then proved, each at 1,012 compare points.
- The metal revision's whole runs passed 27 checks at each grade, the
  ``frozen`` check with no change in base layers, placement or clock tree,
  but the goal counted one cell removed: after the swap, bit 1's TIELO had
  no connection. The two tie cells now swap nets, and the frozen and goal
  checks then gave ``metal_cells=0``.

Seen to fail
------------

A copy of the metal stage that moved one spare by a site and added an
inverter stopped at its own check ("the change moved cells: spare_g00_nand2_0
changed from ... probe_added added"). ``scripts/eco_splice.py`` stops on a
``--register`` name that the reference lacks. The spare-cell check fails on
each of its 42 unit tests' bad inputs, and ``scripts/drop_spares.py`` on a
spare that reaches logic.
