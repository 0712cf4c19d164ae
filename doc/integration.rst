Lander-PUCCH integration notes
==============================

``lander_pucch`` is a hard block in ASAP7, and the receiver chip places eight
copies of it, one per beam group. Each copy takes resource elements on its
west edge, reports on its east edge, sits on the register ring on its north
edge, and has its clocks, resets and scan ports on its south edge. The block
comes in three revisions with the same outline and pins: the base revision,
the change order revision, which adds the clamp of the loop's proportional
term and its ``CLAMP_LIMIT`` register (see the specification, Change order
revision), and the metal revision, which adds ``STATUS`` bit 3 with spare
cells in metal alone (see the specification, Metal revision).

The block comes in two grades on one layout: ``clk_core`` at 1.0 GHz, and
the 1.1 GHz grade at 909 ps with port budgets at the same share of the
period. Every figure comes from the release run 020 (``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit e94fb21, the
sources of release 1.2), from the file of that build named beside it, unless
another run is named with it. Figures of the change order revision come from
its build in ``build/eco``, those of the metal revision from ``build/metal``,
and those of the grade from ``full_1100`` beside each ``full`` folder of
sign-off. Where a figure is given for each revision, the base revision's
comes first and the change order's and the metal revision's follow in
parentheses, in that order.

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
``build/signoff/full/report.json`` (run 020). The change order and metal
revisions have the same outline, checked by ``make compare-lef`` and ``make
compare-metal-lef``.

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

The change order and metal revisions have the same abstract (``make
compare-lef`` and ``make compare-metal-lef``, both passed in run 020), so one
chip layout fits all three revisions.

Spare cells
~~~~~~~~~~~

The base layers carry 62 groups of spare cells, 1,249 cells in all, so that
a later change can be made in metal alone (see the specification, Spare
cells and the revision byte). Among them are 133 spare flops, 9 of them on
``clk_ring``. Every spare cell is placed and fixed inside the block's core,
within its own outline and supply grid, so the spares need nothing from the
chip: no pin, keep-out, supply or routing channel of their own. A metal
change connects some of them with new metal and leaves the rest tied off.
The metal revision uses 24 of them, 23 gates and one flop
(``build/metal/reports/check_spares.txt``).

The spare flops are stitched into the scan chains like every other flop, so
the chains are longer than the logic alone needs. The core chains hold 874 or
875 flops and the ring chain 79, where release 1.1 had 866 or 867 and 70
(run 018). At 79 flops the ring chain returns its pattern inverted at
``scan_out[16]`` (see Scan). The counts are from
``build/layout/reports/9_spares.txt`` and the chain lengths from
``build/layout/reports/4_scan_chains.rpt``.

Pins
----

Pins are 0.084 um deep and 0.024 um wide and sit on the die edge: on M4 on
the west and east edges, on M5 on the north and south edges. Buses are not in
bit order along the edge and several interleave, so the spans below overlap.
Exact positions are in the LEF. Spans are measured from the south-west corner
of the die, along y on the west and east edges and along x on the north and
south edges (``build/views/lander_pucch.lef``, the same in
``build/eco/views`` and ``build/metal/views``). Every pin keeps the place it
had in release 1.0.1: the
floorplan places each from ``flow/pin_places.tcl``, which was written from
release 1.0.1's final DEF and stops the flow on a port without a place. The
abstract of release 1.2 equals release 1.0.1's in outline, pins and
obstructions (``scripts/compare_lef.py`` against run 014's abstract, run 020),
so a chip that places 1.0.1 takes any revision at either grade of 1.2
unchanged.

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

   * - Revision and grade (estimates)
     - Static drop on ``VDD``, worst at the drift SRAM
     - Static drop on ``VSS``
     - Power at TT on the sustained workload
     - Power in the SRAMs
   * - Base, 1.0 GHz
     - 2.06% (14.4 mV)
     - 1.80% (12.6 mV)
     - 57.1 mW
     - 45.2 mW
   * - Base, 1.1 GHz grade
     - 2.23% (15.6 mV)
     - 1.95% (13.6 mV)
     - 60.7 mW
     - 47.9 mW
   * - Change order, 1.0 GHz
     - 2.06% (14.4 mV)
     - 1.80% (12.6 mV)
     - 57.1 mW
     - 45.2 mW
   * - Change order, 1.1 GHz grade
     - 2.23% (15.6 mV)
     - 1.95% (13.7 mV)
     - 60.7 mW
     - 47.9 mW
   * - Metal, 1.0 GHz
     - 2.06% (14.4 mV)
     - 1.80% (12.6 mV)
     - 57.1 mW
     - 45.2 mW
   * - Metal, 1.1 GHz grade
     - 2.23% (15.6 mV)
     - 1.95% (13.6 mV)
     - 60.7 mW
     - 47.9 mW

The figures are from the ``ir`` items and the ``power_mw`` and
``macro_power_mw`` figures of the ``report.json`` files of
``build/signoff/full``, ``full_1100`` and the same folders under
``build/eco/signoff`` and ``build/metal/signoff`` (run 020). The grade runs
the workload at 909 ps, so its power and drop are higher. They rest on the
SRAMs' typical-only views, so they are estimates.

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

``clk_core`` runs at 1.0 GHz, or at 909 ps in the 1.1 GHz grade, and
``clk_ring`` at 100 MHz, asynchronous to each other in functional mode. Each
enters on the south or north edge as one pin and has its own tree inside the
block. The SRAM clock pins hang on the register tree of ``clk_core``. Both
grades use the same layout, so the insertion delays are the same in both.
The table gives the insertion delay from the clock pin to the register clock
pins, as the mean arrival and the earliest and latest rising arrival (SRAM
clock pins included).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean (ps)
     - ``clk_core`` range, run 018 (ps)
     - ``clk_ring`` mean (ps)
     - ``clk_ring`` range, run 018 (ps)
   * - SS
     - 270.8 (271.0, 270.9)
     - 239.2 to 309.1 (239.4 to 309.4)
     - 295.0 (295.1, 295.1)
     - 264.1 to 301.6 (264.2 to 301.6)
   * - TT
     - 198.7 (198.8, 198.7)
     - 177.2 to 227.4 (177.3 to 227.7)
     - 217.7 (217.8, 217.8)
     - 195.0 to 222.6 (195.0 to 222.6)
   * - FF
     - 158.1 (158.2, 158.2)
     - 142.3 to 182.0 (142.4 to 182.1)
     - 172.3 (172.4, 172.3)
     - 153.6 to 175.9 (153.7 to 175.9)

The means are those of ``build/layout/reports/9_port_skew_func_*.rpt`` and of
the same reports under ``build/eco`` and ``build/metal``, over the registers
of each clock. Run 020 made no report of the earliest and latest arrival, so
the ranges are those of release 1.1's layout, which had no spare flops, from
``build/layout/reports/9_timing_func_*.rpt`` and
``build/eco/reports/9_timing_func_*.rpt`` of run 018 (base, with the change
order's in parentheses). The sign-off command's own mean arrivals
(``clock_arrival_*`` in the ``report.json`` files) lie within 2.5 ps of the
means above. The Liberty views carry the
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables
on both clock pins.

Ring clock delay
~~~~~~~~~~~~~~~~

The ring domain has 70 registers (79 clock sinks with its spare flops), so
its tree alone would be far shorter
than the core's. In scan shift both clocks come from the tester, and the
shift constraints of release 1.0.1 timed the bridge paths between the domains
as one clock, hold included. The clock tree
step therefore puts a chain of ``BUFx4_ASAP7_75t_L`` at the root of
``clk_ring`` until the ring's mean arrival is no more than 10 ps below the
core's. Run 005 brought this in and took shift hold at SS from -108 ps to
+1.2 ps. The layout of run 020 has eight of them
(``build/layout/logs/6_cts.log``), and the routed ring tree arrives 24.2 ps
after the core's at SS, 19.0 ps at TT and 14.2 ps at FF (base means above).
The present shift constraints no longer time that hold (see Scan
shift phase), so shift does not need the chain, but the layout keeps it.

Port budgets
~~~~~~~~~~~~

Every port budget is counted from the mean arrival of the block's registers,
not from the clock pin. A chip register whose clock arrives with the block's
mean arrival (the table above) has the whole outside budget for its
clock-to-output and wire. The budgets are those of the constraints of each
grade (``constraints/lander_pucch_func.sdc`` at 1.0 GHz,
``constraints/lander_pucch_1100_func.sdc`` at the 1.1 GHz grade, and
``_shift.sdc`` for both), and every input and output has a minimum delay of
0 outside the block. The grade keeps each budget's share of the period, so
it leaves the chip 36 ps less on the RE and slot ports and 41 ps less on the
report ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, 1.0 GHz
     - Outside, 1.1 GHz grade
     - Inside, 1.0 GHz
     - Inside, 1.1 GHz grade
   * - RE and slot inputs (``re_tdata``, ``re_tuser``, ``re_tvalid``,
       ``re_tlast``, ``slot_tdata``, ``slot_tvalid``)
     - ``clk_core``
     - 400 ps
     - 364 ps
     - 600 ps
     - 545 ps
   * - ``re_tready``, ``slot_tready``
     - ``clk_core``
     - 400 ps
     - 364 ps
     - 600 ps
     - 545 ps
   * - ``rpt_tready``
     - ``clk_core``
     - 450 ps
     - 409 ps
     - 550 ps
     - 500 ps
   * - ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast``
     - ``clk_core``
     - 450 ps
     - 409 ps
     - 550 ps
     - 500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 4 ns
     - 4 ns
     - 6 ns
     - 6 ns
   * - ``scan_in``, ``scan_out``, chains 0 to 15 (functional mode)
     - ``clk_core``
     - 400 ps
     - 364 ps
     - 600 ps
     - 545 ps
   * - ``scan_in[16]``, ``scan_out[16]`` (functional mode)
     - ``clk_ring``
     - 400 ps
     - 364 ps
     - 9.6 ns
     - 9.636 ns
   * - Every port in scan shift
     - its domain's clock, 10 ns
     - 2 ns
     - 2 ns
     - 8 ns
     - 8 ns
   * - ``rst_core_n``, ``rst_ring_n`` (functional mode)
     - none
     - asynchronous
     - asynchronous
     - at most 1.0 ns to the first synchronizer stage, no hold check
     - at most 0.909 ns, no hold check

A core reset that must reach the ring side before the core leaves it (see
the interface document, Core reset during a ring access) lasts four
``clk_ring`` periods: 40 ``clk_core`` cycles at 1.0 GHz and 45 at the grade.

``re_tlast`` to ``re_tready`` is the only path from an input to an output in
functional mode, and the only combinational arc of the Liberty views. Its
400 ps in and 400 ps out leave 170 ps inside after the 30 ps uncertainty at
1.0 GHz, and 364 ps each way leave 151 ps at the grade, so the pins are
adjacent. A chip that keeps 400 ps on each side at 909 ps would miss this
path by about 15 ps at SS.

The registers on port paths sit close to the mean arrival: at most 15.7 ps
(15.6 ps, 15.7 ps) away in sign-off's reading, the same at both grades
(``port_skew_ns`` of each ``report.json``), against the 30 ps that the
specification allows. ``make port-skew`` holds every final layout to those 30 ps at every corner in
both modes, and read 15.6 ps (15.5 ps, 15.6 ps) at
``front_end.slices.strobe`` at SS, on the flow's extraction
(``9_port_skew_*.rpt``).
The change order's new flops sit on leaves that clock no port register, and
``CLAMP_LIMIT``'s flops, which the scan bypass of their reset makes port
registers in shift, on a leaf near the register file.

Scan shift phase
~~~~~~~~~~~~~~~~

In scan shift the tester drives both clocks at 100 MHz. Every chain keeps to
one domain (chains 0 to 15 on ``clk_core``, chain 16 on ``clk_ring``), so
shifting moves no data from one domain to the other, and the two clock pins
need not be in phase.

The timer still finds paths between the two clocks in shift. The scan flop
(``SDFH``) has a setup and hold arc on its D pin that carries no ``!SE``
condition, beside the two that do, and the clock gate (``ICG``) has the same
on its enable. So a path that ends at a D pin or at a clock gate's enable is
timed while ``scan_en`` and ``scan_mode`` are high, although shift never
uses it. We listed every path between the clocks in shift, from each clock
to the other at SS, TT and FF, on run 014's layout and sorted the endpoints
by kind. The shift phase reports below count them by kind on every layout,
and on run 020's they give the same counts at every corner:

.. list-table::
   :header-rows: 1

   * - Launched on
     - Captured on
     - Endpoint
     - Base
     - Change order
     - Metal
   * - ``clk_core``
     - ``clk_ring``
     - D of the ring node's ``data`` flops and of three bridge flops
       (``result_error`` and two synchronizer first stages, one of them fed
       by ``rst_core_n``)
     - 35
     - 35
     - 35
   * - ``clk_ring``
     - ``clk_core``
     - D of the register file's flops and of the bridge's core side
     - 2,019
     - 2,029
     - 2,020
   * - ``clk_ring``
     - ``clk_core``
     - enable of the 64 user-table entry clock gates
     - 64
     - 64
     - 64
   * - either
     - either
     - SI, SE, a clock gate's test enable, an SRAM pin or an output port
     - 0
     - 0
     - 0

No chain crosses between the domains, so no lock-up latch is needed. The ten
extra endpoints of the change order are its ``CLAMP_LIMIT`` flops, which take
their data from the ring node (``ring_node.data[0]`` to
``register_file.clamp_limit[0]`` is one). The metal revision's one extra
endpoint is the spare flop that now holds ``STATUS`` bit 3.

A scan flop loads D only while its SE is low, and a clock gate whose test
enable is high passes the clock whatever its enable does. In shift both
conditions come from how the netlist is wired, which
``scripts/check_scan_enable.py`` checks on a final netlist with the kit's
Liberty. It fails unless every scan flop's SE reaches the ``scan_en`` pin, and
every clock gate's test enable the ``scan_mode`` pin, through buffers alone,
and unless every flop of the netlist is a scan flop. Inverters are not
accepted. One inverter would turn SE low in shift, and an even number, though
harmless, is nothing the scan enable tree or the repair steps build, so it
points at a change that needs a look. On run 020's layouts the check passed
on 14,071 scan flops (14,101, 14,071) through at most 20 buffers and on 87
clock gates through at most 5 (``9_scan_enable.rpt``).

On that basis ``constraints/lander_pucch_shift.sdc`` makes the hold of these
paths false paths in shift, in three exceptions: from ``clk_ring`` to the D
pins of the core's scan flops, from ``clk_core`` to the D pins of the ring's
scan flops, and from ``clk_ring`` to the enables of the clock gates. They name
leaf pins, found by query from each domain's registers and from the clock gate
cells, and setup stays timed as the bound of these paths. Sign-off's ``sdc``,
``constrained`` and ``exceptions`` checks passed with them in all six
configurations of run 020 (13 exceptions, each with its reason and a matched
path).

``make shift-phase``, ``make eco-shift-phase`` and ``make metal-shift-phase``
run the check on the final
netlist and then time shift at each corner, one corner a session, with the
source latency of ``clk_ring`` at 0, +100 and -100 ps (a positive latency
makes ``clk_ring`` later than ``clk_core``). They fail on a negative slack
and on a report without its verdict. Each report also lists the paths
between the clocks by endpoint kind. Worst slack of every path in shift, base
revision first and the change order's and the metal revision's in
parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_ring`` latency (ps)
     - Setup (ps)
     - Hold (ps)
   * - SS
     - -100, 0, +100
     - +5,492.4 (+5,486.0, +5,485.5)
     - +12.0 (+11.9, +12.0)
   * - TT
     - -100, 0, +100
     - +5,626.7 (+5,621.5, +5,621.1)
     - +9.3 (+9.4, +9.3)
   * - FF
     - -100, 0, +100
     - +5,702.1 (+5,697.4, +5,697.2)
     - +8.5 (+8.5, +8.5)

The figures are the same at the three latencies, because every hold check left
in shift lies within one domain, and the setup of the paths between the clocks
has far more slack than the worst setup path. They come from
``9_shift_phase_*.rpt`` of the three targets on run 020's layouts, read with the
flow's SPEF. Shift is the same mode at both grades, so these figures serve
both. With the hold of the paths between the clocks timed, as in release
1.0.1, the same runs on run 014's layout failed at every corner (at FF,
-92.8 ps at +100 ps and -64.7 ps at -100 ps in the base revision).

The window that the block tolerates is set by the setup of the paths between
the clocks. At SS, with no offset, their worst setup slack on run 020's
layouts is +7,736 ps (+7,729 ps, +7,729 ps) from ``clk_core`` to ``clk_ring``
(at a ring flop's D pin) and +8,987 ps (+8,984 ps, +8,986 ps) from
``clk_ring`` to ``clk_core`` (at a clock gate enable), and TT and FF have
more. So shift timing holds with ``clk_ring`` from 7.7 ns before to 8.9 ns
after ``clk_core`` at the pins. We measured the window on run 014's layout,
whose paths between the clocks are the same, by running both revisions at
every corner with ``clk_ring`` at -200, +200, -1,000, +1,000, -5,000 and
+5,000 ps, and all passed. The base revision at -7,800 and +9,000 ps failed
at SS (-15.2 and -50.2 ps), as its slack of +7,785 and +8,950 ps predicted.
The chip must keep the two clock pins within 5 ns of each other in shift, the
widest offset we ran, which any test clock distribution meets with ample
margin.

Scan capture
~~~~~~~~~~~~

The two domains have no fixed phase in function, and the paths between them
have no hold check in either mode, so each capture cycle must pulse one
domain's clock alone (``clk_core`` or ``clk_ring``) while the other stays
low. ``scan_mode`` stays high through capture, and ``scan_en`` is low at the
capture pulse and changes between clock pulses. A path between the domains
is then launched by the last shift edge and captured one tester period or
more later.

The three shift phase targets time capture in the same
sessions as shift, one corner a session, on the flow's SPEF. Capture keeps
the clocks at 10 ns, the derates and the port budgets of shift, so the
targets read the shift constraints with ``scan_en`` set to 0, and no capture
constraint file is kept. Each clock in turn is the pulsed one, and every path
from it to itself is timed for setup and hold, including SRAM inputs, clock
gate enables and output ports. The clock left low launches nothing and
captures nothing, so the paths between the clocks are listed in the report
but not timed. They end at 2,083 (2,093, 2,084) endpoints in the core and 35
in the ring. The SI pins stay timed, because the scan flop's check arc
without a condition still holds with ``scan_en`` low. Worst slack in capture
on run 020's layouts, from ``9_capture_*.rpt`` of the three targets, base
revision first and the change order's and the metal revision's in
parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pulsed clock
     - Setup (ps)
     - Hold (ps)
     - Hold at D pins (ps)
   * - SS
     - ``clk_core``
     - +5,492.4 (+5,486.0, +5,485.5)
     - +12.0 (+11.9, +12.0)
     - +31.1 (+31.1, +31.1)
   * - SS
     - ``clk_ring``
     - +7,454.2 (+7,454.0, +7,453.8)
     - +24.5 (+24.6, +25.6)
     - +24.5 (+24.6, +25.6)
   * - TT
     - ``clk_core``
     - +5,626.7 (+5,621.5, +5,621.1)
     - +9.3 (+9.4, +9.3)
     - +20.1 (+20.1, +20.1)
   * - TT
     - ``clk_ring``
     - +7,604.8 (+7,604.7, +7,604.6)
     - +17.4 (+17.4, +18.3)
     - +17.4 (+17.4, +18.3)
   * - FF
     - ``clk_core``
     - +5,702.1 (+5,697.4, +5,697.2)
     - +8.5 (+8.5, +8.5)
     - +12.3 (+12.3, +12.3)
   * - FF
     - ``clk_ring``
     - +7,685.4 (+7,685.3, +7,685.2)
     - +12.4 (+12.4, +13.2)
     - +12.4 (+12.4, +13.2)

The endpoints are the same at every corner:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - ``clk_core`` pulsed
     - ``clk_ring`` pulsed
   * - D of a scan flop
     - 13,853 (13,883, 13,854)
     - 70
   * - SI of a scan flop
     - 13,992 (14,022, 13,992)
     - 79
   * - Enable of a clock gate
     - 87
     - 0
   * - SRAM input
     - 664
     - 0
   * - Output port
     - 83
     - 10
   * - All
     - 28,679 (28,739, 28,680)
     - 159

The spare flops' D pins are tied low and are not endpoints, but their SI pins
are. In the core the worst setup is ``rst_core_n`` to ``slot_tready`` and the
worst hold ``re_tlast`` to ``re_tready``, at every corner in every revision,
the same port paths that bound shift. The targets fail on a negative slack,
on a domain without a setup or hold path, and on a report without its
verdict. ``CAPTURE_PERIOD_PS`` sets the capture period (10,000 by default).
On release 1.1's layout (run 018), with ``CAPTURE_PERIOD_PS=1`` the base
target failed at all three corners while shift passed (setup -4,400.4 ps on
``clk_core`` and -2,641.7 ps on
``clk_ring`` at SS), and no ``scan_en`` window held a change midway.

For ``scan_en`` the same sessions then take the case analysis off
``scan_en`` and ``scan_mode`` and give both pins an input delay of 0 ps, so
each arrival counts from the pin, with the input driver of the shift
constraints and the OCV derates. The setup and hold slack at every SE then
give how long after a clock edge at the pins ``scan_en`` may change. The
targets fail unless every SE has an arrival from ``scan_en`` and a change
midway between two edges meets setup and hold at all of them. On run 020's
base layout (``9_capture_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops on
     - SE pins
     - Earliest (ps)
     - Latest (ps)
     - ``scan_en`` may change after an edge (ps)
   * - SS
     - ``clk_core``
     - 13,992
     - 88.3
     - 1,819.5
     - 221.2 to 8,348.9
   * - SS
     - ``clk_ring``
     - 79
     - 233.7
     - 1,344.8
     - 98.9 to 8,848.3
   * - TT
     - ``clk_core``
     - 13,992
     - 66.2
     - 1,288.7
     - 159.7 to 8,820.5
   * - TT
     - ``clk_ring``
     - 79
     - 177.6
     - 952.5
     - 66.5 to 9,180.4
   * - FF
     - ``clk_core``
     - 13,992
     - 53.7
     - 1,021.6
     - 127.2 to 9,062.4
   * - FF
     - ``clk_ring``
     - 79
     - 144.2
     - 756.3
     - 46.1 to 9,343.1

At every corner and in every revision ``scan_en`` arrives first at
``lane_detector.lane.discriminator_qi[1][25]`` in the core and
``ring_node.busy`` in the ring, and last at
``front_end.despreader.dft.antenna[0].hold_i[143]`` and at the spare flop
``spare_g61_ring_flop_0``. A change midway between two edges at 100 MHz
leaves at least 3.34 ns on either side. The change order adds 30 SE pins in
the core, and its latest arrival in the ring is up to 32.5 ps later
(1,377.3 ps at SS), which narrows the ring's window by as much. The metal
revision's arrivals and windows are within 0.2 ps of the base's.
``scan_mode`` reaches the test enables of the 87 clock gates between 46.5
and 419.9 ps at SS, 32.8 and 293.3 ps at TT and 25.2 and 228.1 ps at FF (up
to 27.6 ps later in the change order and 21.0 ps in the metal revision).
It is held high through the whole test, so these arrivals
only matter when test mode is entered.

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
     - ``rpt_tvalid`` low in every reset cycle, ``rpt_tlast`` low from the
       second reset cycle, and a report not yet handshaken is withdrawn with
       the queue
     - low until the next slot's reports
     - unaffected
   * - ``ring_out_valid``, ``ring_out_data``
     - every request is answered with an error status and read data zero,
       its response's first byte leaving in the ``clk_ring`` cycle after the
       request's last byte once the ring side has seen the reset
     - normal
     - ``ring_out_valid`` low from the second reset cycle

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
clocks at 10 ns from the tester (see Scan shift phase). ``scan_mode`` bypasses the
reset synchronizers and holds every clock gate open. Shift and capture are
timed by the block's own targets (see Scan shift phase and Scan capture),
and the hand-off constraints have no capture mode. With ``scan_mode`` low, ``scan_en`` and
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
     - Length, metal
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 5, 8, 12, 13
     - ``clk_core``
     - 874
     - 874
     - 874
     - same polarity
   * - 7, 15
     - ``clk_core``
     - 874
     - 884
     - 874
     - same polarity
   * - 1, 3, 6, 9 to 11, 14
     - ``clk_core``
     - 875
     - 875
     - 875
     - inverted
   * - 2
     - ``clk_core``
     - 875
     - 885
     - 875
     - inverted
   * - 16
     - ``clk_ring``
     - 79
     - 79
     - 79
     - inverted
   * - All
     -
     - 14,071 flops
     - 14,101 flops
     - 14,071 flops
     -

Lengths are from ``build/layout/reports/4_scan_chains.rpt`` and
``build/eco/reports/4_scan_chains.rpt`` (run 020). They count the 133 spare
flops (see Spare cells), and the metal revision keeps the base's chains. The
own scan shift simulation passed every chain of the three revisions' final
netlists with these lengths and polarities (``build/sim/scan_shift.log``,
``build/eco/sim/scan_shift.log`` and ``build/metal/sim/scan_shift.log``, run
020). The change order puts one of its three groups of ten flops into each
of chains 2, 7 and 15.

Timing margins
--------------

The tables give the worst setup and hold slack of each mode and corner, with
5% OCV, 30 ps setup and 8 ps hold uncertainty on ``clk_core`` (300 ps setup
on ``clk_ring`` in functional mode) and each grade's port budgets, base
revision first and the change order's and the metal revision's in
parentheses. Sign-off extracts the layout afresh. The flow's report reads the
flow's SPEF, which is the one the hand-off views are written from, and its
port paths differ from sign-off's by the way each counts the mean arrival, so
its setup reads lower.

Functional mode at 1.0 GHz:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
     - Setup, flow report of run 018 (ps)
     - Hold, flow report of run 018 (ps)
   * - func SS
     - +87.6 (+87.6, +87.6)
     - +23.9 (+24.0, +24.2)
     - +35.5 (+35.4)
     - +16.5 (+16.5)
   * - func TT
     - +109.3 (+109.3, +109.3)
     - +14.6 (+14.6, +14.6)
     - +72.7 (+72.7)
     - +9.9 (+9.9)
   * - func FF
     - +120.9 (+120.9, +120.9)
     - +10.1 (+9.0, +10.1)
     - +97.9 (+94.4)
     - +10.1 (+7.2)

Functional mode at the 1.1 GHz grade (909 ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
     - Setup, flow report of run 018 (ps)
     - Hold, flow report of run 018 (ps)
   * - func SS
     - +31.7 (+31.7, +31.7)
     - +23.9 (+24.0, +24.2)
     - +16.5 (+16.4)
     - +16.5 (+16.5)
   * - func TT
     - +90.3 (+90.3, +90.3)
     - +14.6 (+14.6, +14.6)
     - +53.7 (+53.7)
     - +9.9 (+9.9)
   * - func FF
     - +101.9 (+101.9, +101.9)
     - +10.1 (+9.0, +10.1)
     - +78.9 (+75.4)
     - +10.1 (+7.2)

Scan shift, the same at both grades:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
     - Setup, flow report (ps)
     - Hold, flow report (ps)
   * - shift SS
     - +5,554 (+5,547, +5,548)
     - +23.9 (+24.0, +24.2)
     - +5,492 (+5,486, +5,485)
     - +12.0 (+11.9, +12.0)
   * - shift TT
     - +5,669 (+5,663, +5,664)
     - +14.6 (+14.6, +14.6)
     - +5,627 (+5,622, +5,621)
     - +9.3 (+9.4, +9.3)
   * - shift FF
     - +5,734 (+5,728, +5,729)
     - +10.1 (+9.0, +10.1)
     - +5,702 (+5,697, +5,697)
     - +8.5 (+8.5, +8.5)

Sign-off figures are the ``setup_slack_*`` and ``hold_slack_*`` figures of
``build/signoff/full/report.json`` and ``full_1100/report.json``, and of the
same files under ``build/eco/signoff`` and ``build/metal/signoff`` (run 020).
The flow figures in shift are the worst slack at no offset in
``9_shift_phase_*.rpt`` of the three revisions (run 020), which times shift
on the flow's SPEF as the flow report does. Run 020 wrote no functional flow
reports, so the functional flow figures are still those of release 1.1's
layout, the first lines of ``build/layout/reports/9_timing_{func,grade}_*.rpt``
and ``build/eco/reports/9_timing_*.rpt`` of run 018 (base, with the change
order's in parentheses). At 1.0 GHz the worst functional setup path in
sign-off is ``re_tlast`` to ``re_tready``. At the grade it is a path inside
the lane at SS (``previous_ring[7][33]`` to ``discriminator_ii[1][25]``) and
``re_tlast`` to ``re_tready`` at TT and FF. The worst hold at FF, in both
grades and modes, is a scan connection inside the lane in the base and metal
revisions (``loop_cosine[2]`` to the scan input of ``loop_product_sine[12]``),
and in the change order a scan
connection inside the detector (``first_stage[8]`` to the scan input of
``first_stage[9]``, +9.0 ps).

Flat chip timing
~~~~~~~~~~~~~~~~

No flat chip run has been made with this block, and no run of this project
has measured how flat timing reads hold inside it. As a budget for the chip,
we assume that flat timing reads hold inside a copy up to 6 ps worse than the
block alone, as has been reported for other ASAP7 blocks with these tools. On
that assumption the chip can expect:

.. list-table::
   :header-rows: 1

   * - Corner, both modes and grades
     - Block alone
     - Assumed flat budget
   * - SS
     - +23.9 ps (+24.0 ps, +24.2 ps)
     - +17.9 ps (+18.0 ps, +18.2 ps)
   * - TT
     - +14.6 ps (+14.6 ps, +14.6 ps)
     - +8.6 ps (+8.6 ps, +8.6 ps)
   * - FF
     - +10.1 ps (+9.0 ps, +10.1 ps)
     - +4.1 ps (+3.0 ps, +4.1 ps)

Hold does not depend on the grade. A flat reading at FF below about
+3.0 ps inside the block is more than this assumption allows and should be
reported back. The timing views were written
from constraints without ``set_driving_cell``, so the clock pin's driver is
not counted into every arc. They leave out the exceptions that use
``-through`` or ``-to`` (the bounds between ``clk_core`` and ``clk_ring``),
which can make them tighter than the block's own timing.

Views
-----

``make views`` writes the base revision's views into ``build/views``,
``make eco-views`` the change order's into ``build/eco/views`` and
``make metal-views`` the metal revision's into ``build/metal/views``, with the
same file names. Each timing view is written in a session of its own, one corner a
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
     - ``lander_pucch_func.sdc``, ``lander_pucch_1100_func.sdc``,
       ``lander_pucch_shift.sdc``
     - func at 1.0 GHz, func at the 1.1 GHz grade, and shift

The SRAMs have typical-only timing views, which serve every corner with
twice the cell derate. So every timing figure of a path that touches an SRAM
is an estimate at every corner, in the Liberty views as in sign-off, and so
are the power and the drop figures. Everything else is from the kit's corner
libraries.

The revisions' views differ in the netlist, the parasitics, the timing
models and the layout. Their abstracts are the same: ``make compare-lef`` and
``make compare-metal-lef`` compare outline, pins and obstructions with the
base's and fail on any difference but comments and date lines. The constraints views are
the same in all three. The Liberty views hold the layout's arcs and insertion
delays, which do not depend on the period, so one set serves both grades;
the chip takes each grade's period and budgets from its constraints view.

Each netlist view is proved equal to its RTL, with ``scan_en`` held at 0.
``make signoff`` runs the proofs of the final netlists, ``make equiv-final``
for the base against the RTL, ``make eco-equiv`` for the change order and
``make metal-equiv`` for the metal revision against their patched RTL, and
fails unless every compare point is proved. In run 020 all three were proved
in full, each at its 1,012 compare points, with the other registers matched
freely. The sign-off command's own ``rtl`` check proves outputs, clocks,
resets and SRAM inputs against the RTL, but leaves 1,711 of 42,643 compare
points of the base (1,713 of 42,733 in the change order and 1,712 of 42,646
in the metal revision), mostly in the despreader's DFT, to 20,000 random
cycles. Its ``equiv`` check proves each final netlist equal
to its synthesized one.

Choosing and building a revision
--------------------------------

The block comes in three revisions with one outline, one set of pins and the
same base layers up to the change that sets each one apart:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - What differs
     - How it is made
   * - base
     - 0x4C50_0100
     - the RTL in ``rtl/``
     - from the RTL to GDS
   * - change order
     - 0x4C50_0101
     - ``CLAMP_LIMIT`` at 0x0B and the clamp of the loop's ``prop`` term
     - cells added on the base's routed database (209 with 30 flops), so it
       needs new base layers
   * - metal
     - 0x4C50_0102
     - ``STATUS`` bit 3, a differential user report was produced
     - spare cells and tie cells reconnected in metal on the base's routed
       database, no cell added, moved or resized, so the base's masks below
       the changed metal stay

A chip that has taped out its base layers with the base revision can take
the metal revision with new metal masks alone. The change order needs its
own base layers.

The revisions are built on these footprints:

.. list-table::
   :header-rows: 1

   * - Revision
     - Released footprint (246.56 x 125.55 um)
     - Compact derivative (221.89 x 125.55 um)
   * - base
     - ``lander_pucch``, ``build/layout``
     - ``lander_pucch_compact``, ``build/compact/layout``
   * - change order
     - ``lander_pucch_eco``, ``build/eco``
     - ``lander_pucch_compact_eco``, ``build/compact/eco`` (from release 1.4)
   * - metal
     - ``lander_pucch_metal``, ``build/metal``
     - not built

Each configuration has a twin at the 1.1 GHz grade (``_1100``). The change
order has one patched RTL and one synthesis of its clamp, made in
``build/eco`` and shared by both footprints, and its abstract equals its
footprint's base abstract, so a chip that takes the compact footprint can
take the compact change order in the same place. The metal revision exists
on the released footprint alone, and its make targets refuse the compact
one. Every revision of both footprints carries the bridge's mend (the
interface document, Core reset during a ring access), made in metal on the
layout of release 1.4, whose base layers it keeps: a chip built with the
masks of release 1.4 takes the mend with new metal masks alone. The
revision is read on the ring at ``ID``, whose low byte comes from tie cells
behind ``lander_revision``. The mend leaves the revision byte as it was, so
``ID`` does not tell a mended part from one of release 1.4. Every revision has the same
pins and timing budgets, so a chip can take any revision's views. The grade
is not a build choice: every build gives the one layout, and the chip picks
the constraints view of its grade (``lander_pucch_func.sdc`` for 1.0 GHz,
``lander_pucch_1100_func.sdc`` for 909 ps).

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
   * - ``make metal metal-gds metal-views``
     - the metal revision made on the base's routed database in
       ``build/metal``, its GDS and its views in ``build/metal/views``
   * - ``make eco-reports``, ``make metal-reports``
     - each revision's timing, one mode and corner a session
   * - ``make compare-lef``, ``make compare-metal-lef``
     - the change order's and the metal revision's abstracts compared with
       the base's
   * - ``make FOOTPRINT=compact route gds views``
     - the compact derivative's routed database and GDS in
       ``build/compact/layout`` and its views in ``build/compact/views``
   * - ``make FOOTPRINT=compact compare-footprints``
     - the compact derivative's abstract held to the released one
   * - ``make FOOTPRINT=compact eco eco-gds eco-views``
     - the change order made on the compact base's routed database in
       ``build/compact/eco``, its GDS and its views in
       ``build/compact/eco/views``
   * - ``make FOOTPRINT=compact compare-lef``
     - the compact change order's abstract compared with the compact base's
   * - ``make signoff``
     - all three revisions, the compact derivative and the compact change
       order from the RTL to GDS with their whole sign-off runs at both
       grades (ten configurations); the released base held to release 1.2's
       digest, and the released change order, the metal revision and the
       compact base to release 1.3's (the compact change order to the layout
       of its trial, run 024)

Compact derivative
------------------

The compact derivative is the base revision on a second footprint, 10%
smaller, for chips that place the eight copies close. Its RTL, netlist,
spare cells, ``ID`` (0x4C50_0100), register map, cycle timing and port
budgets are the base revision's. From release 1.4 the change order is also
built on it (see Choosing and building a revision); the metal revision is
built on the released footprint only.

.. list-table::
   :header-rows: 1

   * - Item
     - Released footprint
     - Compact derivative
   * - Die, core
     - 246.56 x 125.55 um (30,956 um2), core 242.24 x 121.23 um
     - 221.89 x 125.55 um (27,858 um2), core 217.57 x 121.23 um
   * - West pins
     - x = 0
     - the same heights and order
   * - East pins
     - x = 246.52 um
     - x = 221.84 um, the same heights and order
   * - North pins (ring), south pins (clock, reset, scan)
     - release 1.0.1's places
     - the same order and spacing, 2.40 um further west
   * - M8 supply straps, chip M9 crossings
     - 10.8 um pitch; 110 ``VDD`` and 120 ``VSS`` crossings
     - the same straps; 99 ``VDD`` and 108 ``VSS`` crossings

The chip's M9 straps are taken at the same offsets from the block's west
edge as for the released footprint (``VDD`` at x = 6.25 + 25 k um, ``VSS`` at
18.75 + 25 k um). Other offsets give some M8 straps eight crossings instead of
nine, and were not analysed. ``make compare-footprints`` holds the
derivative's abstract to the released one: the same height, every pin on the
same edge in the same order, the west and east pins at the released
heights, and the north and south pins at the released spacing (each edge
moved by one offset).

Its sign-off figures at 1.0 GHz (runs 022 and 023, ``build/compact/signoff/full``):
setup +74.6 ps at SS, hold +11.1 ps at FF and +28.0 ps at SS, clock skew
27.3 ps, port register skew 20.9 ps, 57.1 mW and a static drop of 2.11%
(the same pessimistic SRAM power as the released footprint's figures), cell
area 12,328 um2, 69.2% of the core. The routed repair keeps 12 ps of hold at
FF, so the derivative leaves the chip more hold margin than the released
footprint (+10.1 ps), and the assumption of Flat chip timing
applies to it unchanged.
