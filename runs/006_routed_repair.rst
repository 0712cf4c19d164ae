006 Repair on extracted wires, and the first sign-off of the layout
==================================================================

The whole layout flow now runs from ``make``: clock tree, global route,
detailed route with one round of repair on extracted wires, fill, the GDS, the
timing reports and the hand-off views (``make gds layout-reports views`` in a
scratch build folder, about 5 minutes on 8 threads). The routed repair added
1,320 hold buffers and kept its round:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 20.582, total 0.000, hold slack 7.426, pins at or over limits 0.
   [INFO DRT-0199]   Number of violations = 0.

Timing on the extracted layout met setup and hold in both modes at all three
corners. The change order's empty stage (``loop_prop_q`` to
``loop_prop_next_q``) holds one inverter, because the flops have only ``QN``,
and has 824 ps of setup slack at the slow corner. The ``re_tlast`` to
``re_tready`` path met setup by 21.8 ps and hold by 15.1 ps.

Sign-off then ran on this layout with ``--only timing,layout`` (about 25
minutes, 15 GB). Slack passed all 36 items, and placement, grid, macros,
routing, power and IR drop passed. Static drop was 2.06% on VDD and 1.80% on
VSS, fed at the 110 and 120 crossings of the chip's M9 straps with the block's
M8 straps. Electrical failed on port buffers:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 486 s
           fail port_buffers: 74 ports meet logic with no buffer or pad between: re_tlast, re_tvalid, ring_in_data[0], ...
   PASS  slack        36 of 36 items passed, 493 s
   PASS  ir           2 of 2 items passed, 1169 s

The placement stage buffered no port, so repair had put buffers only where a
port's load was too large. Fix for the next run: ``buffer_ports`` on inputs
and outputs in the placement stage, ahead of repair. Clock inputs and the scan
controls, which case analysis holds constant, get none.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - func slow
     - func fast
     - func typical
     - shift slow
     - shift fast
   * - Setup WNS (ps)
     - +21.8
     - +88.0
     - +64.4
     - +5453
     - +5682
   * - Hold WNS (ps)
     - +18.2
     - +7.4
     - +10.5
     - +18.2
     - +7.4
