005 Ring clock balanced, both modes repaired
============================================

The clock tree stage now builds the trees, then delays the ring clock and
loads the shift mode beside the functional one. Repair after the tree, after
global routing and in the report sessions covered four scenes (func and shift,
slow and fast).

.. code-block:: text

   Clock tree: 7 delay buffers on clk_ring, mean arrival 274.7 ps against 266.6 on clk_core

Shift hold at the slow corner went from -108 ps to +1.2 ps. After detailed
routing, though, the fast corner missed hold by a few picoseconds on three
input ports, in both modes:

.. code-block:: text

   -4.92   slack (VIOLATED)
   Startpoint: scan_in[10] (input port clocked by clk_core)
   Endpoint: front_end.despreader.dft.antenna[0].group[0].circle_q[57]$_DFF_P_
   -4.11   slack (VIOLATED)
   Startpoint: ring_in_data[6] (input port clocked by clk_ring)

The same paths had met the 8 ps margin on the global-route estimate. Their
long wires from the edge lost about 13 ps of hold between that estimate and
extraction.

Fix for the next run: after detailed routing, one round of repair on
extracted wires (5 ps of hold margin, 10 ps of setup margin), followed by
another detailed route, since extraction drops the router's patches.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Setup WNS (ps)
     - +21.8
     - +88.0
     - +5453
     - +5682
   * - Hold WNS (ps)
     - +1.2
     - -4.9
     - +1.2
     - -4.9
   * - Hold TNS (ps)
     - 0
     - -11.6
     - 0
     - -11.6
