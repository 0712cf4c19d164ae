011 Both revisions from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit 7c6c264 with an empty build
folder, on 8 threads. It built the base revision from the RTL to GDS, ran
its whole sign-off and the own scripts, then made the change order on that
routed database and ran the change order's own scripts and whole sign-off.
The whole run took 38 minutes.

.. code-block:: text

   SIGNOFF PASS lander_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: PASS
   SLVT share 13.5% against at most 28%: pass
   SCAN PASS: 17 chains, 13938 flops, 256 bits through each
   RESET PASS: ring released at ring edge 16, core at core edge 170, 2000 core cycles checked
   SCAN PASS: 17 chains, 13948 flops, 256 bits through each
   SIGNOFF PASS lander_pucch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The reset simulation passed on the RTL and on the synthesized, placed and
final netlists of the base, and on the synthesized and final netlists of the
change order. Both records of figures were compared and lay within 2% of
``runs/signoff.csv``, and every figure equalled those of runs 009 and 010,
so the flow repeats exactly at a fixed thread count. With this run both
revisions are signed off.
