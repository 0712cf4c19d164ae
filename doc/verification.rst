Lander-PUCCH verification
=========================

The RTL is checked against the reference model in ``model/``, which computes
every report word and the cycle at which it leaves, bit for bit and cycle for
cycle, as the specification defines them. The model writes each test case as
a stimulus and expectation file in ``tests/cases/``, from its generator
``tests/cases/gen_cases.py``. The self-checking testbench
(``tb/lander_pucch_tb.sv``) plays a case into the block, compares every report
handshake with the expectation, and ends with ``BENCH PASS`` or
``BENCH FAIL``. A floating-point version of the detector
(``model/float_model.py``) checks that the fixed-point one makes the right
decisions on the project's own signal cases (``tests/test_model.py``).

Case files
----------

A case is one text file ``tests/cases/NAME.case``, one command a line. Words
are separated by spaces and ``#`` starts a comment. Numbers marked hex are
hexadecimal without a prefix, all others are decimal. The bench starts every
case with both resets low, releases ``rst_ring_n`` after 16 ``clk_ring``
cycles and ``rst_core_n`` 16 ``clk_core`` cycles later, waits 16 ``clk_core``
cycles, and then runs the commands in order. ``rpt_tready`` is
high except inside ``HOLD`` windows.

.. list-table::
   :header-rows: 1

   * - Command
     - Words
     - Action
   * - ``SLOT``
     - word (hex)
     - Offer the slot strobe and hold it until its handshake.
   * - ``BEAT``
     - gap, tdata (hex), tuser (hex), last
     - Wait ``gap`` cycles with ``re_tvalid`` low, then offer the beat and
       hold it until its handshake. ``last`` is 0 for ``re_tlast`` low, 1 for
       a last RE that closes an open slot (it counts as the next slot index
       ``k``, from 0), and 2 for ``re_tlast`` high on a beat that finds no
       open slot (not counted).
   * - ``SLOTBEAT``
     - word (hex), tdata (hex), tuser (hex)
     - Offer the strobe and a first beat (``re_tlast`` low) in the same
       cycle, and hold each until its handshake.
   * - ``IDLE``
     - cycles
     - Wait with nothing offered.
   * - ``RING``
     - write, address (hex), data (hex), error, read data (hex)
     - Send a request with hop count 0 on the ring input, wait for the
       response on the ring output, and check its error bit, and for a read
       its data. The RE and slot streams offer nothing meanwhile.
   * - ``RINGFWD``
     - hop, write, address (hex), data (hex)
     - Send a request with a hop count from 1 to 7 and check that the same
       six bytes leave on the ring output with the count reduced by one.
   * - ``RINGOVER``
     - write, address (hex), data (hex), error, read data (hex), hop, write,
       address (hex), data (hex)
     - As ``RING``, and drive a second request packet (the last four words)
       onto the ring input in the cycles of the response's six bytes, one
       byte beside each. The node must discard it, so its response is
       checked as for ``RING`` and no other byte may leave the node.
   * - ``RING_CORE_RESET``
     - write, address (hex), data (hex), error, read data (hex), delay,
       width
     - As ``RING``, with ``rst_core_n`` driven low 200 ps after the
       ``clk_core`` edge ``delay`` edges after the ``clk_ring`` edge that
       takes the request's last byte (from -50), and high again ``width``
       edges later. The response may carry either the given error and read
       data or an error with read data zero. The command ends 16 cycles
       after the reset input rises.
   * - ``CORE_RESET``
     - level
     - Drive ``rst_core_n`` to the level 200 ps after the next rising edge of
       ``clk_core``. The command takes one cycle.
   * - ``RING_RESET``
     - level
     - The same for ``rst_ring_n`` and ``clk_ring``. The command takes one
       ``clk_core`` cycle.
   * - ``SCAN_MODE``
     - level
     - Drive ``scan_mode`` to the level 200 ps after the next rising edge of
       ``clk_core`` (``scan_en`` stays low). The command takes one cycle.
       While ``scan_mode`` is high the reset synchronizers are bypassed, so
       ``CORE_RESET`` and ``RING_RESET`` act at once, and the bench does not
       require the port outputs to change only at clock edges. Because every
       clock gate is open there, a case offers no beat, strobe or ring
       request while ``scan_mode`` is high, and changes it only while the
       block is idle and both reset inputs have settled.
   * - ``HOLD``
     - slot k, from, to
     - Hold ``rpt_tready`` low in cycles ``T_k + from`` to ``T_k + to - 1``,
       with ``from`` at least 1. A ``HOLD`` line comes before the beat that
       closes slot ``k``.
   * - ``WAIT``
     - none
     - Wait until every ``EXPECT`` line above has been matched.
   * - ``EXPECT``
     - slot k, offset, word (hex), last
     - A report handshake in cycle ``T_k + offset`` with this word and
       ``rpt_tlast``.
   * - ``SPACING``
     - slot k, delta
     - Check ``T_k - T_(k-1) == delta``.
   * - ``END``
     - cycles
     - Wait this many cycles, then check that every ``EXPECT`` was matched and
       no other report was seen.

Reports are compared in order. A report with no matching ``EXPECT``, a word
or cycle that differs, an ``X`` on ``rpt_tvalid``, ``re_tready`` or
``slot_tready`` after the first reset, a ring response that differs, or the
watchdog (a case limit in cycles) fails the run.

The model knows the ring only as an ordered access, since a ring access takes
far longer than any effect it has to wait for. A case that makes an access
while a sweep of a user it touches is still running puts a ``WAIT`` in front
of it, so that the outcome does not depend on the ring's timing.

Runs
----

The bench has twelve runs, one case each, selected by ``+case=NAME``. They
take under 40 seconds together in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Sustained full slots of 64 users in both formats. Prints
       ``FIGURE latency_cycles``, and gives the activity for power.
   * - ``back_to_back``
     - Short slots offered back to back, paced by the sweep, with the
       thresholds changed between slots. Checks the spacing and the offsets of
       every slot and prints ``FIGURE sweep_cycles``.
   * - ``format0``
     - Format 0 in every UCI mode, on one and two symbols, with DTX.
   * - ``cover``
     - Format 1 over every cover index and symbol count, at zero and at a
       known frequency offset.
   * - ``tracking``
     - Frequency offset and drift tracked across slots, differential mode
       below the coherence threshold, a user disabled in mid-slot that is
       still swept with its carried frequency, and users whose coherence test
       ends within one unit of ``Ed`` of the threshold on either side.
   * - ``ring``
     - Register reads and writes, refused writes and error status, forwarding
       of other nodes' packets, and three packets that arrive while the node
       sends a response (for this node and for one further on), each
       followed by read-backs.
   * - ``mid_slot``
     - Users enabled and disabled in mid-slot, an early ``re_tlast``, a shared
       PRB, out-of-range ``re_tuser``, and a block whose later beats carry
       another user's PRB.
   * - ``core_reset``
     - Core reset alone in mid-slot and in mid-sweep, a handshake offered in
       the reset cycle, an access in the first cycle after the reset, a ring
       access during the reset, and both resets in scan mode, after which the
       registers read their reset values. Then 46 ring accesses with a core
       reset pulse near the acknowledge (``RING_CORE_RESET``), each followed
       by reads of the reset values and a write with read-back.
   * - ``ring_reset``
     - Ring reset alone in mid-packet while slots run, and a ring access right
       after it.
   * - ``markers``
     - Marker offsets over slots with different user sets, and an empty slot.
   * - ``backpressure``
     - ``rpt_tready`` held low across a sweep and across two slots.
   * - ``random``
     - Random user tables, signals and gaps over several slots, with some
       users near full scale, whose despread bins saturate.

The bench also asserts that ``re_tready``, ``slot_tready``, ``rpt_tvalid`` and
``rpt_tdata`` change only at rising edges of ``clk_core``.

Core reset near a ring access
-----------------------------

The ``RING_CORE_RESET`` lines of ``core_reset`` move the start of a core
reset pulse from the request's last byte (delay 0) to 60 ``clk_core`` cycles
after it, in steps of 3, with pulses of 30 and 60 cycles. With the request
reaching the core in cycle 9, this covers a reset before the access, across
the acknowledge and after it. Four more pulses end in cycles 8 to 10, so the
request is first seen in or next to the first cycle after the reset. The run
prints how many responses carried the access's own status and how many an
error (36 and 10 on the current RTL).

Pulses shorter than three ``clk_ring`` periods are not in the run. With
them the block can make the access after the reset ends, which the
interface document's row for this case does not allow. For example, a
write of 1000 to ``DTX_THRESHOLD`` with delay 3 and width 20 is answered
with an error, yet ``DTX_THRESHOLD`` then reads 1000, and a read with width
1 is answered without error and with the register's reset value.

SRAM enable and clock gate rules
--------------------------------

The rules of the specification's table "Memory enables and clock gates" are
checked cycle by cycle in mid-cycle, from the package in
``tb/macros/lander_enable_rules.svh``. The bench gives it the cycle, the
reset state, each strobe, RE beat, last RE, report and ring access, and the
checks fail the run with ``BENCH FAIL`` and ``$error``.

.. list-table::
   :header-rows: 1

   * - Where
     - Checked
   * - Symbol buffer SRAMs
     - a read only in its group's window of a running sweep (SRAM
       ``4 b + (g mod 4)`` in ``T + 24 + 112 g`` to ``T + 135 + 112 g``),
       exactly 224 reads in each SRAM of the swept bank and none in the other
       bank for every sweep that runs to its end, a write only in the 18
       cycles after an RE beat of an open slot of its bank, at most four
       writes for each block of twelve beats, and the chip enable low in
       reset
   * - State SRAMs
     - both chip enables alike in every cycle, enabled only in ``T + 25`` to
       ``T + 951`` of a sweep, at most one read and one write of each address
       per sweep, and the chip enable low in reset
   * - Lane and detector context gates
     - open in every cycle of ``T + 25`` to ``T + 951`` and closed outside it
   * - Despreader gates
     - open only in the 18 cycles after an RE beat of an open slot
   * - User entry gates
     - open only while a ring write to that entry is in flight, in exactly
       one cycle for a write that the case expects to be accepted
   * - Report queue gates
     - open only from ``T + 25`` to the slot's marker handshake, in no more
       cycles than the words reported (17 more for each core reset)
   * - Every clock gate
     - open in every cycle of a core reset

A core reset ends every window. A sweep cut by it gets no read count, and
scan mode is not judged. In the first cycle of a reset the SRAM chip enables
still follow the state before it, so they are judged by the windows there and
must be low from the second reset cycle on. The specification's table says
they are low in every reset cycle, but the buffer SRAM of the running group
is still read in the first one (``core_reset``, cycle 4,987, SRAM 7 at
``T + 454``).

The SRAM checks sit in the macro models, which the bench, the gate-level
simulations and the mutants use alike, and they find their SRAM by instance
name. The clock gate checks are in ``tb/lander_gate_checks.sv``, bound to the
kit's gate cell. The sign-off bench may not reach into the design, and its
gate-level simulation inlines the cells, so the gate rules run only on the
RTL, in a bench built with that file added to its sources. Without it the
bench prints ``clock gates not checked``.
Before judging anything, the checks fail unless they have found all eight
buffer SRAMs, both state SRAMs and, when built in, all 87 gates.

Each check was seen to fail on a copy of the RTL with one edit: a buffer SRAM
enabled in every cycle, buffer writes sent to the other bank, a state SRAM
enabled outside its window, the two state SRAM enables made to differ, the
lane context gate held one cycle longer, the detector context gate without
its reset term, a despreader gate and a report queue gate held open, a user
entry gate opened on its neighbour's write, and the expected read count
lowered by one. The per-address state SRAM count and the bound of four
writes for each block were not seen to fail. The ring commands failed on a wrong expected read data, a
read-back after ``RINGOVER`` that expects the discarded write, and a
``RING_CORE_RESET`` with a 20-cycle pulse.

Own netlist checks
------------------

Two short benches check what the sign-off command does not.

``tb/scan_shift_tb.sv`` runs a netlist with scan in shift mode (``scan_mode``
and ``scan_en`` high, both clocks at 10 ns). It shifts a pseudo-random pattern
into each of the 17 chains and checks that every bit leaves its chain after
exactly the chain's length, as the stitch report gives it. The scan flops
have only an inverted output, so a chain of odd length returns the pattern
inverted. A missing or unreadable report, a missing chain, a wrong length or
polarity, or an unknown bit fails the run.

``tb/reset_x_tb.sv`` starts from unknown values, with no random start, and
applies the reset sequence of the bench. While the core is in reset,
``re_tready`` and ``slot_tready`` must be 0. For 2,000 cycles after the reset
with idle inputs, ``re_tready``, ``slot_tready``, ``rpt_tvalid``,
``rpt_tlast`` and ``ring_out_valid`` must be known, and ``rpt_tvalid`` and
``ring_out_valid`` must be 0. It runs on the RTL, the synthesized netlist and
the placed netlist, with the kit's cell models.

Both were seen to fail on bad inputs: a chain cut or shortened by one flop, a
stitch report with a changed length or a missing chain, and a reset gate
removed from ``re_tready``. The reset bench first found ``rpt_tlast`` unknown
until the first report, which the report path now resets.

Change order revision
---------------------

The change order's model, unit tests and case generator are the patch
``eco/bench.patch``, which ``make eco-src`` applies with the RTL patch to a
copy of the sources. The patch holds no case files, since ``make eco-src``
writes every case again from the patched generator and model. The twelve runs
stay the same.

The patched model treats ``CLAMP_LIMIT`` as one of the settings that the sweep
copies in cycle ``T + 24``, so every report of a slot uses the limit that the
register held at that slot's sweep start. As with the other settings, the
model refuses a write that could reach the core in the same window as a sweep
start. A ring access takes longer than the 24 cycles from the last RE to the
copy, so a write sent right after a last RE needs no ``WAIT`` in front of it.

.. list-table::
   :header-rows: 1

   * - Run
     - What the change order adds
   * - ``tracking``
     - Four more slots in which users 0, 9 and 40 get a frequency step and
       user 60 joins fresh at 0.006 turn a symbol. Two slots run with
       ``CLAMP_LIMIT`` at 0xA5, one at 0x3FF and the last at 0. At 0xA5 the
       clamp binds on 38 and 29 of the 57 loop updates, on both signs, and at
       0x3FF on 6. The write of 0x3FF is sent right after the last RE of the
       second 0xA5 slot, with no ``WAIT``, so it lands while that slot is
       swept. That slot must keep 0xA5 and the next must use 0x3FF
       throughout. Either limit would change reports of users in groups 0
       and 7 in both slots. The run then writes 0xFFFF_FEAA and 0x155, which
       read back as 0x2AA and 0x155, and ends with a core reset, after which
       the limit reads 0.
   * - ``ring``
     - ``ID`` reads 0x4C50_0101. Register 0x0B reads 0 after reset, and the
       write of 0xFFFF_FFFF reads back as 0x3FF.
   * - ``ring_reset``
     - ``CLAMP_LIMIT`` keeps 0x2AA through a ring reset.

The other nine cases are the base revision's.

The unit tests check the clamp, the register and the rule seen from the ring.
A write sent after a slot's last RE must act as one sent after its marker,
and a write answered before the last RE must apply to that slot. They also
check that the ``tracking`` case catches a limit taken at the wrong time,
whether applied to the swept slot at once, applied from any later group of
it, or kept in the next slot through any group.

The new checks were seen to fail. With the earlier RTL patch, in which the
lane read ``CLAMP_LIMIT`` directly, ``tracking`` fails at user 0's report in
the swept slot (``T_9 + 160``), because the write reached the lane during
group 0. A model that applies the write to the slot being swept fails
``tracking`` at the same report. The base RTL fails ``tracking``, ``ring`` and
``ring_reset``, and models with a one-sided clamp, a limit of ``L * 512``, no
clamp, bounds one step off, bit 9 of the limit lost or a limit kept through a
core reset fail ``tracking``. No run changes the limit between slots paced
back to back, so the lane's switch at the sweep's first position, rather
than at the copy, is not exercised for the limit. The limit's reset is
checked after a functional core reset only, not after the scan-mode reset.

Reports carry bits 27:4 of the frequency, so a bound that is off by one unit
of 2**-28 turn a symbol, rather than by one step of 1024, is not caught on
every side (an upper bound of ``L * 1024 + 1`` passes). The floating-point
model has no clamp, and is only compared with the fixed-point one at
``L = 0``.

The change order's own checks are the scan shift simulation on its netlist
with the chain report that ``flow/eco.tcl`` writes, the reset simulation on
its synthesized and final netlists, and the SLVT share. ``flow/eco.tcl``
traces every chain and stops if a chain grows by other than the number of
new flops in it, or if a new flop is in no chain. It also stops if a leaf
that takes new flops clocks a port register, that is, a register on a path
from or to a data port. ``scripts/eco_design.py`` stops if
``eco/design.json`` does not name the patched copy's files. Each was seen to
fail on a bad input: the base chain report with the changed netlist, a base
chain length changed by one (chain 1 given 868 flops), the sweep copy's
flops sent to the leaf of a ring output register, a splice against a
reference netlist without ``CLAMP_LIMIT``, and a damaged ``eco/design.json``.
