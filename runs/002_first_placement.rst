002 First placement
===================

This run took the netlist of run 001 through floorplan, scan swap, global
placement, scan stitch, repair and detailed placement (``make ci`` in a fresh
clone at commit 36d40c1, 8 threads, five and a half minutes with the bench,
equivalence and early sign-off).

.. code-block:: text

   Floorplan: cells 9792.2 um2, macros 5793.5 um2, core 242.51 x 121.23 um,
              die 246.83 x 125.55 um (30990.0 um2)
   Floorplan: utilization at start 53.0%
   Macros: band between the banks 35.76 um
   worst slack max 46.45
   tns max 0.00
   Design area 17061 um^2 58% utilization.
   PASS regions: west 53% of 4242 um2, band 53% of 3821 um2, east 56% of 12204 um2

Setup at the slow corner in func mode, with 5% derates, 30 ps of uncertainty
and ideal clocks, met the period with 46 ps to spare, so the trial-netlist
target (within 50 ps of the period) is met without RTL changes. Repair took the
cell count from 63,996 to 67,278 and the utilization from 53% to 58%.

The density by region answers the concern that the east end would be crowded.
With the SRAM block at x = 35 to 142 um, the west region is 53% full, the band
between the banks 53% and the east region 56%. The global-route estimate ended
with no overflow, at 19.6% usage, and its tightest area reached 88% of what
detailed routing can fill.

Scan swapped every flop for its scan twin and stitched 16 core chains of 866
to 867 flops and a ring chain of 70. The placed SLVT share is 13.0%.

The placed, scan-stitched netlist was proved equal to the RTL with scan_en
held at 0. Early sign-off passed lock, placement (taps), sdc, constrained and
exceptions. Hold, the clock tree, routing and everything after were not run.
