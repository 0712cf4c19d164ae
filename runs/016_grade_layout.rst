016 Layout closed at 909 ps
===========================

Run 015 showed that release 1.0.1's layout misses the 1.1 GHz grade by up
to 45.6 ps at SS, in multipliers and adders that synthesis and repair had
mapped for 1,000 ps. The same RTL was synthesized and laid out again with the
grade's constraints for every stage (``SDC_CLOSE`` in the Makefile), from
the same frozen outline, on 8 threads, and timed by ``signoff run
--only slack,electrical`` under each grade's configuration. Three layouts
were made in turn, each from what the previous one showed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS, 909 ps (ps)
     - Hold at FF (ps)
     - What it showed
   * - release 1.0.1 (run 015)
     - -45.6, 388 endpoints
     - +7.0
     - mapped for 1,000 ps
   * - first at 909 ps
     - +24.1
     - +6.0
     - ``slot_tvalid`` met logic with no buffer (``electrical``), hold
       below release 1.0.1's
   * - port nets kept, routed hold margin 9 ps, 8 free sites a side of each
       ``prop`` flop
     - +41.6
     - +8.4
     - the change order's clamp logic (16.6 um2) is larger than the room
       kept (13.1 um2)
   * - 12 free sites a side (this run's layout)
     - +29.0
     - +8.8
     - closed, 1.0 GHz unchanged in kind

The first layout lost the buffer of ``slot_tvalid`` to a later repair, which
rebuffered the port's own net. Placement now keeps the net of every buffered
port as it is. Its hold at FF (+6.0 ps, ``ring_in_data[6]`` into the ring
node) was below release 1.0.1's +7.0 ps, so the routed repair keeps 9 ps
instead of 5. The second and third differ only in the free sites kept beside
the 56 flops of ``loop_prop_q`` and ``loop_prop_next_q``. The clamp logic of
the change order takes 182 cells and 16.6 um2 without its flops, so 12 sites
a side (19.6 um2) were kept. That cost 12.6 ps of setup at SS, which the
grade still meets with 29.0 ps.

Figures of the final layout of this run:

.. code-block:: text

   placement     worst slack max 28.25   (flow, SS, ideal clocks)
   clock tree    worst slack max 9.41, min 7.76
   global route  worst slack max 9.53, min 6.64; overflow 0 after 3 extra iterations
   route         Number of violations = 0
   grade:   figures: period_ns=0.909 setup_slack_ns=0.029021 hold_slack_ns=0.008817
   1.0 GHz: figures: period_ns=1 setup_slack_ns=0.076527 hold_slack_ns=0.00836 (second layout)
   cells 76014 (LVT 63052, SLVT 12875, RVT 87), macros 10
   SLVT share 16.9% against at most 28%: pass

Synthesis gave 65,025 cells (16.0% SLVT) against 63,662 for 1,000 ps,
filling 53.5% of the frozen core at the start. Placement reached +28.3 ps at
909 ps, 3% of the period, with scan, clock gates, OCV and uncertainty in.
The SLVT cells went where run 015's misses were: of the 709 SLVT flops, most
launch the detector's coherent combine (``context_ring``, ``estimate``), the
lane's rotators and discriminator (``cover_rotator``,
``derotation_rotator``, ``previous_ring``, ``cover_row``) and the
despreader's DFT and energies. The worst path at 909 ps is now the cover
rotator into the discriminator (+29.0 ps), and the worst at 1.0 GHz is
``re_tlast`` to ``re_tready`` (+76.5 ps on the second layout, +59.5 ps at
909 ps on this one).

The change order was made on this layout by the same script as before, as
a trial before the base was taken as final: 212 cells added (30 flops),
none moved, new cells legalized within 5.4 um of their start, router 0
violations. At 909 ps it meets setup by +29.0 ps and hold by +8.3 ps, and
the clamp path from ``loop_prop_q`` to ``loop_prop_next_q`` has +101.2 ps at
SS. Only ``slack`` and ``electrical`` were judged in this run; the whole
sign-off of all four configurations follows in run 017.
