001 First synthesis and the lane count
======================================

The whole RTL at one lane was synthesized at the slow corner with LVT and SLVT
cells, registers kept as written and the clock gates kept (``make synth`` at
commit 501a954, 8 threads, about 15 s).

.. code-block:: text

   cells 63996
   registers 13938
   area 15446.496
   SLVT share 12.4% against at most 28%: pass

The 63,996 cells hold 87 clock gates and the ten macros. The standard cells
take about 9,792 um2 and the macros 5,654 um2. By unit, the detector has 4,349
registers, the lane 2,756, the despreader 2,617 and the register file 2,003.
The lane and detector together are about 41,000 cells, because their
arithmetic needs 45 multipliers.

The lane count is set to one. A second lane would add a lane and a detector,
about 41,000 cells, for about 105,000 in all, so one lane at 64,000 lies far
nearer the 50,000 of the specification. The block is 28% over that estimate.
The size check of sign-off allows 1.5 times the planned 100,000.

The synthesis estimate, with ideal clocks and wires by fan-out, met 1000 ps by
4 ps after the tool's own repair. Its raw figure before repair was -144 ps. The
worst path runs from the detector's context ring into the coherent product.
The ``re_tlast`` to ``re_tready`` path had about 25 ps to spare.
