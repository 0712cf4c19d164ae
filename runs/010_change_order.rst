010 The change order on the routed base
=======================================

The change order was made as a scripted ECO on the routed database of run
009 (``make eco``, commit e52d67a), and ``make eco-signoff
SIGNOFF_FLAGS=--record`` ran its own checks and the whole sign-off of
``signoff/lander_pucch_eco.toml`` (17 minutes, 8 jobs).

The new logic is written once as ``eco/clamp_logic.sv``, mapped alone for
area, and spliced into the database at the nets of the base's registers. The
clamp takes the old D nets of ``loop_prop_next_q`` and drives their D pins,
and the read-back is ORed into the D nets of the bridge's ``read_data``. The
ten ``CLAMP_LIMIT`` flops hang on the clock leaf of ``reg_kp`` (21 to 31
sinks, no new clock buffer) and enter scan chain 12 ahead of
``register_file.beat_drops[2]``, which sits on the same leaf.

.. code-block:: text

   ECO: 145 cells added, 10 of them flops
   ECO: new cells legalized, the furthest 7.4 um from its start
   ECO: scan chain 12 grows from 867 to 877 flops
   ECO: 211 nets routed again
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS lander_pucch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN PASS: 17 chains, 13948 flops, 256 bits through each
   SLVT share 13.5% against at most 28%: pass

Nothing of the base moved, was removed or resized, and the clock tree, ports,
pins and outline are unchanged, so 145 of the 250 cells allowed were used. No
repair was needed. Equivalence of the final netlist with the patched RTL's
synthesis was proved, and the patched bench passed on the RTL and in gate
simulation of both netlists. The reset simulation passed on the patched
synthesis and the changed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 009
     - Change order, run 010
   * - Setup slack, func, SS / FF (ps)
     - +40.6 / +116.7
     - +40.6 / +116.7
   * - Hold slack, FF (ps)
     - +6.7
     - +6.8
   * - Clock skew, port skew (ps)
     - 25.5, 18.9
     - 31.9, 25.6
   * - Clock-pin slew at TT (ps)
     - 22.8
     - 30.6
   * - Placed cells, registers
     - 73,884, 13,938
     - 74,029, 13,948
   * - Static drop, VDD (estimate)
     - 2.06%
     - 2.06%
   * - Power at TT (estimate)
     - 56.7 mW
     - 56.7 mW
   * - Coverage, lines / branches
     - 98.7% / 97.3%
     - 98.7% / 97.4%

The new leaf load moved the port registers on that leaf later, so port skew
rose to 25.6 ps of the 30 ps allowed. The clamp maps to a chain of 15 cells,
since the logic was mapped for area, and its worst path meets setup at the
slow corner with 75 ps to spare:

.. code-block:: text

   Startpoint: register_file.clamp_limit[0]$_DFFE_PP_
   Endpoint: lane_detector.lane.loop_prop_next_q[19]$_DFF_P_
         296.90  296.90   clock network delay (propagated)
   ...
               1095.25   data arrival time
               1170.39   data required time
                 75.14   slack (MET)

The ``[frozen]`` table starts from the base's DEF, because the sign-off
command's reader does not take the router's newer database format. The
record of figures gained its ``lander_pucch_eco`` rows in this run, so the
record check was not compared.
