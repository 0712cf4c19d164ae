Lander-PUCCH integration notes
==============================

``lander_pucch`` is a hard block in ASAP7, and the receiver chip places eight
copies of it, one per beam group. Each copy takes resource elements on its
west edge, reports on its east edge, sits on the register ring on its north
edge, and has its clocks, resets and scan ports on its south edge. The block
comes in two revisions with the same outline and pins: the base revision and
the change order revision, which adds the clamp of the loop's proportional
term and its ``CLAMP_LIMIT`` register (see the specification, Change order
revision).

Every figure comes from the release run 014 (``make signoff`` from a clean
checkout of commit 3b0c627, whose sources are those of release 1.0.1, and
then ``make layout-reports eco-reports``), from the file of that build named
beside it, unless another run is named with it.
Figures of the change order revision come from its build in ``build/eco``.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (the LEF's ``SIZE``)
     - 246.564 x 125.55 um, 30,956 um2
   * - Core (rows)
     - 242.244 x 121.23 um, 2.16 um inside the die on every side
   * - Origin
     - the south-west corner of the die, ``FOREIGN lander_pucch 0 0``
   * - Class
     - ``CLASS BLOCK``, no ``SYMMETRY`` statement

Die and core sizes are from ``build/views/lander_pucch.lef`` and
``build/signoff/full/report.json`` (run 014). The change
order revision has the same outline, checked by ``make compare-lef``.

Orientation
~~~~~~~~~~~

The views support R0 only. The LEF declares no symmetry, and the pin grid,
the timing views and the drop figure below were all made and checked with the
block in R0. Mirroring would move the interfaces to other edges (MY puts the
RE pins on the east edge and the reports on the west, MX puts the ring pins
on the south edge and the clock, reset and scan pins on the north). Under MY
the chip's M9 straps would also cross the block at other places than the drop
figure assumes, unless they sit at the mirrored offsets. Since neither 246.564 nor 125.55 um is a
multiple of the 0.048 um pin track pitch, a mirrored copy would need an
origin off the R0 grid to keep its pins on tracks.

In R0 every signal pin's centre lies on the kit's M4 (horizontal) or M5
(vertical) track grid, 0.048 um pitch and 0.012 um offset, counted from the
block's origin. A copy whose origin lies on a multiple of 0.048 um in x and y
keeps its pins on chip tracks of the same pitch and offset.

Keep-outs
~~~~~~~~~

The whole outline is a placement blockage for the chip. The abstract blocks
every layer that the block uses over the whole die: M1 to M8 and the
threshold-voltage implant layers (LVTN, SLVTN, RVTN and their P twins). The
chip reaches the signal pins at the die edge on M4 and M5 and the supply
pins on M8, and may route over the block on M9 alone. Inside, the block
keeps a margin of 2.16 um free of cells, so its own M1 and implant shapes
start 2.15 um or more inside the edge, while its routing on M2 to M7 runs to
within 0.03 to 0.08 um of the edge at the pins. The views carry no halo of
their own, so a neighbour's cells may stand right outside the outline, and
its wires on M2 to M8 must keep the kit's spacing to the block's edge. The
west edge holds 146 pins within about 90 um and needs a routing channel to
the RE and slot sources.

The change order revision has the same abstract (``make compare-lef``), so
one chip layout fits both revisions.

Pins
----

Pins are 0.084 um deep and 0.024 um wide and sit on the die edge: on M4 on
the west and east edges, on M5 on the north and south edges. Buses are not in
bit order along the edge and several interleave, so the spans below overlap.
Exact positions are in the LEF. Spans are measured from the south-west corner
of the die, along y on the west and east edges and along x on the north and
south edges (``build/views/lander_pucch.lef``, run 014, the
same in ``build/eco/views``).

West edge, M4:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Pins
     - Span (um)
   * - ``re_tdata[63:0]``
     - in
     - 64
     - 26.124 to 98.892
   * - ``re_tuser[12:0]``
     - in
     - 13
     - 51.468 to 110.700
   * - ``slot_tvalid``, ``slot_tready``
     - in, out
     - 2
     - 101.676, 101.772
   * - ``re_tlast``, ``re_tready``, ``re_tvalid``
     - in, out, in
     - 3
     - 102.348, 102.444, 102.540
   * - ``slot_tdata[63:0]``
     - in
     - 64
     - 103.020 to 115.884

East edge, M4:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Pins
     - Span (um)
   * - ``rpt_tdata[63:0]``
     - out
     - 64
     - 12.108 to 118.860
   * - ``rpt_tvalid``, ``rpt_tready``
     - out, in
     - 2
     - 104.460, 105.900
   * - ``rpt_tlast``
     - out
     - 1
     - 108.204

North edge, M5, all within 144.012 to 145.836 um:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Pins
     - Span (um)
   * - ``clk_ring``
     - in
     - 1
     - 144.012
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - 144.108 to 144.780
   * - ``ring_in_valid``
     - in
     - 1
     - 144.876
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - 9
     - 144.972 to 145.740
   * - ``rst_ring_n``
     - in
     - 1
     - 145.836

South edge, M5:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Pins
     - Span (um)
   * - ``rst_core_n``, ``scan_mode``, ``clk_core``, ``scan_en``
     - in
     - 4
     - 154.092, 154.188, 154.284, 154.380
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 34
     - 178.188 to 181.452, each chain's input and output on adjacent tracks

Supplies
--------

The block's supply pins are its M8 straps, 1.6 um wide and running the width
of the core (x = 2.16 to 244.404 um). Each net has a strap every 10.8 um:
``VDD`` at strap centres y = 6.96 + 10.8 k um (11 straps) and ``VSS`` at
y = 4.16 + 10.8 k um (12 straps). Below M8 the block has its own grid (rails
on M1 and M2, straps on M5 to M7) and feeds the SRAMs through M5.

The chip feeds the M8 straps from its M9 straps. The drop figure assumes M9
straps every 25 um on each rail, ``VDD`` at x = 6.25 + 25 k um and ``VSS``
at x = 18.75 + 25 k um from the block's origin, and takes their crossings
with the M8 straps as ideal sources: 110 points on ``VDD`` (x = 6.25 to
231.25 um on each of the 11 straps) and 120 on ``VSS`` (x = 18.75 to
243.75 um on each of the 12 straps). ``scripts/power_sources.py`` derives
these points from the final DEF and the sign-off configuration lists them.
Other M9 offsets have not been analysed.

.. list-table::
   :header-rows: 1

   * - Figure (estimate)
     - Base
     - Change order
   * - Static drop on ``VDD``, worst at the drift SRAM
     - 2.06% (14.4 mV)
     - 2.06% (14.4 mV)
   * - Static drop on ``VSS``
     - 1.80% (12.6 mV)
     - 1.80% (12.6 mV)
   * - Power at TT on the sustained workload
     - 56.5 mW, 45.2 mW of it in the SRAMs
     - 56.5 mW, 45.2 mW of it in the SRAMs

The figures are from the ``ir`` items and ``power_mw`` figures of
``build/signoff/full/report.json`` and ``build/eco/signoff/full/report.json``
(run 014). They rest on the SRAMs' typical-only views, so they are estimates.

The sign-off command takes each SRAM's power from its view at the workload's
activity and adds the specification's figure (2 mW per ``fakeram_256x64``,
0.5 mW per ``fakeram7_64x28``) to every instance. Of the 45.2 mW in the SRAMs,
28.2 mW are the views' own (26.9 mW internal and 1.3 mW leakage, from
``build/signoff/full/power/instances.tsv``) and 17.0 mW the added figures.
Each ``fakeram_256x64`` is therefore analysed at about 4.8 mW and each
``fakeram7_64x28`` at about 3.3 mW, rather than at the specification's 2 mW
and 0.5 mW alone. Static drop grows with every current in the grid, so the
drop figures above are pessimistic for the specification's macro power. No
run has analysed the drop with the specification's figures alone.

This drop is the block's own, from the crossings to its cells. The drop of
the chip's M9 straps, bumps and package up to the crossings adds to it. For
example, if the chip holds each rail to 3% in all, its own share at the
crossings is 0.94% on ``VDD`` and 1.20% on ``VSS``.

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_ring`` at 100 MHz, asynchronous to
each other in functional mode. Each enters on the south or north edge as one
pin and has its own tree inside the block. The SRAM clock pins hang on the
register tree of ``clk_core``. The table gives the insertion delay from the
clock pin to the register clock pins, as the mean arrival and the earliest
and latest rising arrival (SRAM clock pins included).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean (ps)
     - ``clk_core`` range (ps)
     - ``clk_ring`` mean (ps)
     - ``clk_ring`` range (ps)
   * - SS
     - 252.6 (252.6)
     - 226.3 to 291.8 (226.3 to 292.2)
     - 265.3 (265.6)
     - 246.7 to 283.9 (246.8 to 284.0)
   * - TT
     - 184.9 (184.9)
     - 164.7 to 215.2 (164.7 to 215.5)
     - 196.7 (196.9)
     - 183.2 to 210.4 (183.3 to 210.6)
   * - FF
     - 147.2 (147.2)
     - 130.2 to 172.0 (130.2 to 172.3)
     - 156.3 (156.4)
     - 145.8 to 167.2 (145.9 to 167.3)

Base figures are from ``build/layout/reports/9_timing_func_*.rpt``, change
order figures (in parentheses) from ``build/eco/reports/9_timing_func_*.rpt``
(run 014). The sign-off command's own mean arrivals (``clock_arrival_*`` in
the two ``report.json`` files) lie within 1.5 ps of these. The
Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables on both clock pins.

Ring clock delay
~~~~~~~~~~~~~~~~

The ring domain has 70 registers, so its tree alone would be far shorter
than the core's. In scan shift both clocks come from the tester in phase, and
the bridge paths between the domains are timed as one clock. The clock tree
step therefore puts a chain of ``BUFx4_ASAP7_75t_L`` at the root of
``clk_ring`` until the ring's mean arrival is no more than 10 ps below the
core's. Run 005 brought this in and took shift hold at SS from -108 ps to
+1.2 ps. Run 014 has six of them (``build/layout/logs/6_cts.log``), and the
routed ring tree arrives 12.7 ps after the core's at SS, 11.8 ps at TT and
9.1 ps at FF (base means above).

Port budgets
~~~~~~~~~~~~

Every port budget is counted from the mean arrival of the block's registers,
not from the clock pin. A chip register whose clock arrives with the block's
mean arrival (the table above) has the whole outside budget for its
clock-to-output and wire. The budgets are those of the constraints
(``constraints/lander_pucch_func.sdc`` and ``_shift.sdc``), and every input
and output has a minimum delay of 0 outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - RE and slot inputs (``re_tdata``, ``re_tuser``, ``re_tvalid``,
       ``re_tlast``, ``slot_tdata``, ``slot_tvalid``)
     - ``clk_core``
     - 400 ps
     - 600 ps
   * - ``re_tready``, ``slot_tready``
     - ``clk_core``
     - 400 ps
     - 600 ps
   * - ``rpt_tready``
     - ``clk_core``
     - 450 ps
     - 550 ps
   * - ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast``
     - ``clk_core``
     - 450 ps
     - 550 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 4 ns
     - 6 ns
   * - ``scan_in``, ``scan_out``, chains 0 to 15 (functional mode)
     - ``clk_core``
     - 400 ps
     - 600 ps
   * - ``scan_in[16]``, ``scan_out[16]`` (functional mode)
     - ``clk_ring``
     - 400 ps
     - 9.6 ns
   * - Every port in scan shift
     - its domain's clock, 10 ns
     - 2 ns
     - 8 ns
   * - ``rst_core_n``, ``rst_ring_n`` (functional mode)
     - none
     - asynchronous
     - at most 1.0 ns to the first synchronizer stage, no hold check

``re_tlast`` to ``re_tready`` is the only path from an input to an output in
functional mode, and the only combinational arc of the Liberty views. Its
400 ps in and 400 ps out leave 170 ps inside after the 30 ps uncertainty, and
the pins are adjacent for that reason.

The registers on port paths sit close to the mean arrival: at most 20.0 ps
away in both revisions, against the 30 ps that the specification allows
(``port_skew_ns`` in the two ``report.json`` files, run 014). The change
order's new flops sit on leaves that clock no port register, and
``CLAMP_LIMIT``'s flops, which the scan bypass of their reset makes port
registers in shift, on the earliest such leaf near the register file.

Scan shift phase
~~~~~~~~~~~~~~~~

In scan shift both clock pins must see the tester's 100 MHz edge in phase.
With both edges at the pins at once, the bridge paths between the domains
meet hold with these margins (8 ps uncertainty included), base revision
first and the change order's in parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Launched on ``clk_core``, captured on ``clk_ring`` (ps)
     - Launched on ``clk_ring``, captured on ``clk_core`` (ps)
   * - SS
     - 19.5 (19.0)
     - 83.0 (59.4)
   * - TT
     - 9.6 (9.6)
     - 54.8 (37.3)
   * - FF
     - 7.2 (7.0)
     - 35.3 (18.3)

So at the pins ``clk_ring`` may arrive up to 7.0 ps after ``clk_core`` or up
to 18.3 ps before it in either revision. Setup leaves more than 5 ns either
way. The closer limit before ``clk_core`` comes from the change order, whose
nearest path from ``clk_ring`` ends at a ``CLAMP_LIMIT`` flop
(``ring_node.data[0]`` to ``register_file.clamp_limit[0]``). The margins are
the paths between the clocks at the end of
``build/layout/reports/9_timing_shift_*.rpt`` and
``build/eco/reports/9_timing_shift_*.rpt`` (run 014).

Resets
------

Each domain has its own active-low reset, ``rst_core_n`` for the core and
``rst_ring_n`` for the ring node and the ring side of the bridge (see the
specification, Resets). Both are asynchronous at the pins and are sampled by
a two-flop synchronizer on their own clock, for assertion and release alike,
and every other flop takes the synchronized reset synchronously. If a reset
is low at rising edge ``e``, its domain is in reset from cycle ``e + 1``.
After it rises before edge ``r``, the last reset cycle is ``r`` and the domain
runs from cycle ``r + 1``.

The chip must keep these rules:

- Both clocks run while either reset is low, because every flop resets
  synchronously and every clock gate is opened by its domain's reset. The
  block's own reset simulation holds each reset low for 16 cycles of its
  clock (``tb/reset_x_tb.sv``).
- A reset must be low at a rising edge of its clock with the synchronizer's
  setup met. Holding it low across two rising edges makes sure of that at
  any phase.
- The resets need no order. Each alone has a defined outcome, and the own
  reset simulation releases the ring first.
- Every node of a ring counts bytes from its own reset, so the eight nodes of
  a ring and the ring controller must be reset together, and no byte may be
  sent while any node's ring domain is in reset. A packet that was in flight
  must be sent again, and a write that was in the bridge may or may not have
  been made.
- A core reset that may meet a ring access is held low for at least four
  ``clk_ring`` periods (40 ``clk_core`` cycles at 1.0 GHz), so that the ring
  side sees the reset before the core leaves it and the access is never made
  after it (see the interface, Core reset during a ring access). A shorter
  pulse is legal, but a write can then be made just after the reset while
  the ring answers it with an error. Software repeats an access that got an
  error, so that write is only made twice with the same data.
- ``scan_mode`` and ``scan_en`` are held low in functional operation.

What the ports show:

.. list-table::
   :header-rows: 1

   * - Port
     - During a core reset
     - After a core reset
     - During a ring reset
   * - ``re_tready``, ``slot_tready``
     - low in every reset cycle
     - high from the first running cycle, which can carry a slot strobe or an
       RE beat
     - unaffected
   * - ``rpt_tvalid``, ``rpt_tlast``
     - low, and a report not yet handshaken is withdrawn with the queue
     - low until the next slot's reports
     - unaffected
   * - ``ring_out_valid``, ``ring_out_data``
     - every request is answered at once with an error status and read data
       zero
     - normal
     - ``ring_out_valid`` low

A core reset alone also closes any open slot, stops the sweep, loses the
reports of slots not yet sent, sets every register to its reset value (every
user disabled) and leaves the SRAM contents unused. A ring reset alone leaves
the core running with its registers as they were. In scan mode
(``scan_mode`` high) the synchronizers are bypassed and the reset pins act
directly. The interface document, Requests that meet, gives the outcome of a
core reset during a ring access.

Scan
----

The block has 17 mux-D scan chains, stitched by placement: 16 in the core
domain on ``clk_core`` and one (chain 16) in the ring domain on
``clk_ring``. Shift mode has ``scan_mode`` and ``scan_en`` high and both
clocks at 10 ns in phase (see Scan shift phase). ``scan_mode`` bypasses the
reset synchronizers and holds every clock gate open. Only shift is timed,
and no capture mode is constrained. With ``scan_mode`` low, ``scan_en`` and
``scan_in`` are ignored and ``scan_out`` is undefined.

The scan flops (``SDFH``) have only an inverted output, so data inverts at
every flop and a chain of odd length returns its pattern inverted at
``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length, base
     - Length, change order
     - ``scan_out`` against ``scan_in``
   * - 5, 7, 12, 13
     - ``clk_core``
     - 866
     - 866
     - same polarity
   * - 0, 3, 4, 6, 8 to 11, 14
     - ``clk_core``
     - 867
     - 867
     - inverted
   * - 1, 2, 15
     - ``clk_core``
     - 867
     - 877
     - inverted
   * - 16
     - ``clk_ring``
     - 70
     - 70
     - same polarity
   * - All
     -
     - 13,938 flops
     - 13,968 flops
     -

Lengths are from ``build/layout/reports/4_scan_chains.rpt`` and
``build/eco/reports/4_scan_chains.rpt`` (run 014). The own
scan shift simulation passed every chain of both revisions' final netlists
with these lengths and polarities (``build/sim/scan_shift.log`` and
``build/eco/sim/scan_shift.log``, run 014).

Timing margins
--------------

The tables give the worst setup and hold slack of each mode and corner, with
5% OCV, 30 ps setup and 8 ps hold uncertainty on ``clk_core`` (300 ps setup
on ``clk_ring`` in functional mode) and the block's port budgets. Sign-off
extracts the layout afresh. The flow's report reads the flow's SPEF, which is
the one the hand-off views are written from.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
     - Setup, flow report (ps)
     - Hold, flow report (ps)
   * - func SS
     - +45.4 (+45.3)
     - +16.7 (+16.7)
     - +33.6 (+36.1)
     - +16.0 (+16.1)
   * - func TT
     - +102.9 (+102.9)
     - +10.0 (+10.0)
     - +72.1 (+72.1)
     - +10.7 (+10.9)
   * - func FF
     - +117.4 (+117.4)
     - +7.0 (+7.0)
     - +94.9 (+94.9)
     - +6.3 (+6.4)
   * - shift SS
     - +5,604 (+5,596)
     - +16.7 (+16.7)
     - +5,563 (+5,559)
     - +16.0 (+16.1)
   * - shift TT
     - +5,704 (+5,697)
     - +10.0 (+10.0)
     - +5,674 (+5,668)
     - +9.6 (+9.6)
   * - shift FF
     - +5,759 (+5,753)
     - +7.0 (+7.0)
     - +5,738 (+5,732)
     - +6.3 (+6.4)

Base figures are from the ``setup_slack_*`` and ``hold_slack_*`` figures of
``build/signoff/full/report.json`` and the first lines of
``build/layout/reports/9_timing_*.rpt``, change order figures (in
parentheses) from ``build/eco/signoff/full/report.json`` and
``build/eco/reports/9_timing_*.rpt`` (run 014). In the base revision the
flow's worst functional setup path is ``re_tlast`` to ``re_tready`` at every
corner. The change order has the same worst path at TT and FF, but at SS a
detector path (``context_ring`` to ``coherent_imag``) is worst, about 1 ps
ahead of ``re_tlast`` to ``re_tready``. The worst hold at FF, in the sign-off
and the flow report of both revisions, is the scan connection from
``register_file.entry[11].value[4]`` to the scan input of
``register_file.entry[9].value[5]``, which touches no SRAM.

Flat chip timing
~~~~~~~~~~~~~~~~

No flat chip run has been made with this block, and no run of this project
has measured how flat timing reads hold inside it. As a budget for the chip,
we assume that flat timing reads hold inside a copy up to 6 ps worse than the
block alone, as has been reported for other ASAP7 blocks with these tools. On
that assumption the chip can expect:

.. list-table::
   :header-rows: 1

   * - Corner, both modes
     - Block alone, base (change order)
     - Assumed flat budget
   * - SS
     - +16.7 ps (+16.7 ps)
     - +10.7 ps
   * - TT
     - +10.0 ps (+10.0 ps)
     - +4.0 ps
   * - FF
     - +7.0 ps (+7.0 ps)
     - +1.0 ps

A flat reading at FF below about +1.0 ps inside the block is more than this
assumption allows and should be reported back. The timing views were written
from constraints without ``set_driving_cell``, so the clock pin's driver is
not counted into every arc. They leave out the exceptions that use
``-through`` or ``-to`` (the bounds between ``clk_core`` and ``clk_ring``),
which can make them tighter than the block's own timing.

Views
-----

``make views`` writes the base revision's views into ``build/views`` and
``make eco-views`` the change order's into ``build/eco/views``, with the same
file names. Each timing view is written in a session of its own, one corner a
session, so that each holds its own corner's delays alone.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners and modes
   * - Layout
     - ``lander_pucch.gds``
     - one (the SRAMs are empty cells)
   * - Abstract
     - ``lander_pucch.lef``
     - one
   * - Timing model
     - ``lander_pucch_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS, TT and FF of the kit's LVT, SLVT and RVT libraries
   * - Netlist
     - ``lander_pucch.v``
     - one
   * - Parasitics
     - ``lander_pucch_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one extraction, since ASAP7 has one set of rules
   * - Constraints
     - ``lander_pucch_func.sdc``, ``lander_pucch_shift.sdc``
     - func and shift

The SRAMs have typical-only timing views, which serve every corner with
twice the cell derate. So every timing figure of a path that touches an SRAM
is an estimate at every corner, in the Liberty views as in sign-off, and so
are the power and the drop figures. Everything else is from the kit's corner
libraries.

The two revisions' views differ in the netlist, the parasitics, the timing
models and the layout. Their abstracts are the same: ``make compare-lef``
compares outline, pins and obstructions and fails on any difference but
comments and date lines, and it passed in run 014. The constraints views are
the same in both.

Each netlist view is proved equal to its RTL, with ``scan_en`` held at 0.
``make signoff`` runs the proofs of the final netlists, ``make equiv-final``
for the base against the RTL and ``make eco-equiv`` for the change order
against the patched RTL, and fails unless every compare point is proved. In
run 014 both were proved in full, each at its 77 outputs, 674 SRAM input
pins and 261 register inputs, with the other registers matched freely. The
sign-off command's own ``rtl`` check proves outputs, clocks, resets and SRAM
inputs against the RTL, but leaves 1,713 of 42,563 compare points of the
base (1,714 of 42,653 in the change order), mostly in the despreader's DFT,
to 20,000 random cycles. Its ``equiv`` check proves each final netlist equal
to its synthesized one.

Choosing and building a revision
--------------------------------

The revision can be read on the ring: ``ID`` (address 0x00) reads
0x4C50_0100 in the base revision and 0x4C50_0101 in the change order
revision, whose address 0x0B is ``CLAMP_LIMIT``. Both revisions have the same
pins and timing budgets, so a chip can take either set of views.

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
   * - ``make route gds views``
     - the base revision's routed database and GDS in ``build/layout``, and
       its views in ``build/views``
   * - ``make layout-reports``
     - the base revision's timing, one mode and corner a session
   * - ``make eco eco-gds eco-views``
     - the change order made on the base's routed database in ``build/eco``,
       its GDS and its views in ``build/eco/views``
   * - ``make eco-reports``
     - the change order's timing, one mode and corner a session
   * - ``make compare-lef``
     - the two abstracts compared
   * - ``make signoff``
     - both revisions from the RTL to GDS with their whole sign-off runs
