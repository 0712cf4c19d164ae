003 First clock tree
====================

The placed design of run 002 went through the first version of
``flow/cts.tcl`` in a scratch build folder: the SRAM clock pins taken off, the
tree built on M5 wire values with a skew limit of 20 ps and a sink slew of
60 ps, the SRAMs hung back on a copy of their nearest leaf buffer placed at
their clock pin, and repair at the slow and fast corners with 20 ps of setup
and hold margin. It did not go on to routing.

.. code-block:: text

   Clock net "clk_core"  Sinks 13868  Latency 270.9 - 283.1 ps, skew 12.1 ps
   Clock net "clk_ring"  Sinks 70     Latency 107.9 - 108.8 ps, skew 0.9 ps
   [INFO RSZ-0046] Found 14573 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14466 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 14466 buffers

The register tree itself was good, but two things were wrong. First, the
20 ps hold margin counted nearly every scan connection as a miss. A flop's
``QN`` wired straight to the next ``SI`` meets hold by about 17 ps at the fast
corner, so repair padded almost every link of the chains and stopped at its
buffer limit. Second, the copied leaf buffers clocked the SRAMs late. The
SRAM clock pin loads 25 fF, and the nearest leaf was up to 50 um away, so
SRAM 1 (bank A, column 1) was clocked at 332 ps against a register mean of
267 ps (267 ps is midway between early and late, so the late figure to compare
is 280 ps). A late SRAM clock costs the SRAM read paths, which already carry
the 240 ps clock-to-output, the same amount of setup.

The worst hold miss before repair, -96 ps, was on the paths from the ring
node's held registers into the register file. Those cross from ``clk_ring`` to
``clk_core`` and have no fixed phase, so their hold check has no meaning.

Fixes for the next run: the hold margin is 8 ps. Each SRAM gets its own
``BUFx8`` at its clock pin, which is tried on the nearest leaf's input net and
on up to three levels above it, and stays where the SRAM's late arrival comes
nearest the registers' mean. The functional constraints drop hold between the
two clocks in both directions, in place of the two false paths on the
synchronizers' first stages, since the crossing bound already covers those
paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (placed)
     - Run 003 (clock tree)
   * - Setup WNS, slow (ps)
     - +46.5 (ideal clocks)
     - +3.1
   * - Hold WNS, slow and fast (ps)
     - not run
     - +17.1
   * - Hold buffers
     - 0
     - 14,466
   * - Standard-cell area (um2)
     - 11,267
     - 12,655
