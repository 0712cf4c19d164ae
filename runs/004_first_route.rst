004 First routed layout
=======================

With the fixes of run 003, the flow ran through the clock tree, global route
with repair, detailed route, fill and extraction in the scratch folder. Timing
was then read one mode and one corner a session, on the extracted parasitics.

.. code-block:: text

   Clock tree: front_end.buffer.macro\[0\].ram.macro on clknet_5_2_0_clk_core, +0.6 ps
   Clock tree: lane_detector.lane.drift_sram.macro on clknet_6_23_0_clk_core, -8.4 ps
   [INFO RSZ-0032] Inserted 4584 hold buffers.
   [INFO GRT-0096] Final congestion report: ... Total 19.12% 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.

Every SRAM now arrives within 9 ps of the registers' mean, and hold repair
after the tree needed 4,584 buffers, most of them on scan links. Global
routing ended with no overflow, and detailed routing with no violations in
about 15 s.

Functional mode met setup and hold at both corners within a fraction of a
picosecond, but scan shift failed hold badly:

.. code-block:: text

   shift, slow: worst slack min -108.35, tns min -6521.56
   Startpoint: ring_node.write$_DFFE_PP_
   Endpoint: bridge_core.read_data[30]$_DFFE_PP_
   mean clock arrival clk_core 251.9
   mean clock arrival clk_ring 97.6

In shift both clocks come from the tester in phase, and the shift
constraints time the bridge paths between the domains as one clock. The ring
clock's tree of 70 registers is about 154 ps shorter than the core's at the
slow corner, so data launched on ``clk_ring`` reaches core registers long
before their clock. The flow repaired only the functional mode, so it never
saw these paths.

Fixes for the next run: after the tree is built, a chain of ``BUFx4`` cells
at the root of ``clk_ring`` brings its mean arrival up to the core's within
10 ps. The layout stages from the clock tree on load both modes, each with a
slow and a fast scene, so that every repair sees shift hold too.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Setup WNS (ps)
     - +36.3
     - +95.7
     - +5532
     - +5725
   * - Hold WNS (ps)
     - +1.9
     - -0.1
     - -108.4
     - -76.7
