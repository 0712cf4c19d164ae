007 Port buffers and the first whole sign-off
=============================================

The placement stage now puts a buffer on every input and output port that
switches, ahead of repair. The whole flow was rebuilt in ``build/`` from the
RTL at commit f715df2 (``make route gds layout-reports views``, about 5
minutes on 8 threads), and ``make signoff SIGNOFF_FLAGS=--record`` ran the
whole sign-off on it (34 minutes, 8 jobs, about 15 GB at most).

.. code-block:: text

   Clock tree: 7 delay buffers on clk_ring, mean arrival 274.1 ps against 264.8 on clk_core
   Clock net "clk_core"  Latency 267.2 - 278.4 ps, skew 11.2 ps, largest slew at a register 32.4 ps
   [INFO RCX-0910] Routed: setup slack 30.435, total 0.000, hold slack 7.278, pins at or over limits 0.
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS lander_pucch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The RTL had changed since run 006 (the report path's
reset of ``rpt_tlast``), and synthesis gave 63,571 cells in place of 63,996.
With the port buffers, the ``re_tlast`` to ``re_tready`` path holds an input
buffer, the AND-OR gate, one repair buffer and the output buffer. It is the
worst path of the block at the slow corner, with 33.6 ps to spare. The change order's empty stage
(``loop_prop_q`` to ``loop_prop_next_q``) has 840 ps of setup slack and 16 ps
of hold slack at the fast corner. The repair on extracted wires found nothing
under its margins in this run.

The flow's own reports, one mode and corner a session on the extracted
parasitics, and sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, flow (ps)
     - Hold WNS, flow (ps)
     - Setup WNS, sign-off (ps)
     - Hold WNS, sign-off (ps)
   * - func, slow
     - +33.6
     - +20.0
     - +40.6
     - +20.0
   * - func, typical
     - +71.6
     - +12.3
     - +101.0
     - +12.4
   * - func, fast
     - +93.7
     - +7.3
     - +116.7
     - +6.7
   * - shift, slow
     - +5452
     - +20.0
     - +5493
     - +20.0
   * - shift, typical
     - +5599
     - +12.3
     - +5629
     - +12.4
   * - shift, fast
     - +5683
     - +7.3
     - +5706
     - +6.7

Other figures of the run: 73,884 placed cells and 11,821 um2 of standard
cells (60.5% of the core with the macros), clock skew 25.5 ps, port skew
18.9 ps against the 30 ps limit, clock-pin slew 22.8 ps at the typical corner,
434 mm of signal wire, 56.7 mW at the typical corner, and a static drop of
2.06% on VDD (14.4 mV) and 1.80% on VSS. The KLayout deck ran on 65 of the
die's 325 windows and found only the 50,103 markers of rules that stock blocks
break too. Power and drop rest on the SRAMs' typical views and the
``macro_mw`` figures, and SRAM paths on their typical timing views, so these
are estimates. The record of figures (``runs/signoff.csv``) was written by
this run and not compared.

After small edits to the flow scripts (names and comments, and the route
stage writing its database as ``final.odb`` directly), the layout was built
again and ``make signoff`` ran once more without ``--record``. The timing
reports were identical, a build from a fresh clone gave the same netlist and
DEF byte for byte, and the run ended in ``SIGNOFF PASS`` with all 17 recorded
figures within 2% of ``runs/signoff.csv``.
