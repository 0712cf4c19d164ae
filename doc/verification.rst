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
       edges later. The error and read data are those of the access made
       before the reset. The response is judged together with the
       ``RINGBACK`` line that must follow. The command ends 16 cycles after
       the reset input rises.
   * - ``RINGBACK``
     - reset value (hex), written value (hex)
     - Read the register of the ``RING_CORE_RESET`` above, once 64
       ``clk_ring`` cycles have passed since its response, and judge that
       command's response and this read together (see Core reset near a
       ring access). The written value is what the register reads when the
       write is made after the reset, and the reset value for a read.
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
       registers read their reset values. Then 205 ring accesses with a
       core reset pulse near the acknowledge (``RING_CORE_RESET``), 46 with
       pulses of 30 cycles or more and 159 with pulses of 1 to 29 cycles.
       Each is followed by a read-back of its register (``RINGBACK``), reads
       of the other registers and a write with read-back.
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

The ``RING_CORE_RESET`` lines of ``core_reset`` move a core reset pulse
across a ring access. The delay counts ``clk_core`` cycles from the request's
last byte, and the request reaches the core in cycle 9. Pulses of 30 and 60
cycles start at delays 0 to 60 in steps of 3, so they cover a reset before
the access, across the acknowledge and after it. Four more (30 and 50 cycles)
start before the last byte and release the core just as the request reaches
it. Shorter pulses, which the ring side of the bridge can miss, have widths
of 1, 2, 3, 5, 10, 20 and 29 cycles. Each width starts at delays -6 to 48 in
steps of 3, and at five more delays at which the reset input rises in cycles
4 to 8, so that the request is first seen in the first cycles after the
reset. The access cycles through a read of ``COHERENCE_THRESHOLD``, a write
of 1000 to ``DTX_THRESHOLD``, a write of an enabled entry to ``USER[5]`` and
a read of ``LOOP_GAINS``. The two read registers hold 200 and 0x63 before
each pulse, so a read shows whether it was made before or after the reset.

The bench judges the response and the ``RINGBACK`` read together. The
response header must match the access, and an error response must carry
read data zero. A reset that falls before the request's last byte leaves no
access before it.

.. list-table::
   :header-rows: 1

   * - Response
     - Read
     - Write
   * - Without error, made before the reset
     - the value before the reset, and a read-back of the reset value
     - a read-back of the reset value, since the reset clears the write
   * - Without error, made after the reset (pulses under 30 cycles)
     - the reset value, and a read-back of the reset value
     - a read-back of the written value
   * - Error, read data zero
     - a read-back of the reset value
     - a read-back of the reset value, or of the written value after a
       pulse under 30 cycles

Exactly one response is checked twice over. A second one would arrive either
while no access is open or before the read-back's request is complete, and
the bench fails on both. A write whose value lasts after a short pulse leaves
the block unlike the model, so the case resets the core once more after its
read-back. The run prints the outcomes, which on the current RTL are:

.. list-table::
   :header-rows: 1

   * - Pulse
     - Access
     - Outcome
     - Trials
   * - 30 cycles or more
     - read or write
     - its own result
     - 36
   * -
     -
     - error
     - 10
   * - 1 to 29 cycles
     - read
     - made before the reset
     - 41
   * -
     -
     - made after the reset
     - 20
   * -
     -
     - error
     - 18
   * -
     - write
     - no error, made before the reset (reads back the reset value)
     - 36
   * -
     -
     - no error, made after the reset (lasts)
     - 24
   * -
     -
     - error, not made after the reset
     - 7
   * -
     -
     - error, made after the reset
     - 13

Whether an access is made more than once is seen at the ports only through
its effect. A second write of the same value is seen only at the clock gate
of a ``USER[u]`` entry, which ``make gate-rules`` checks (see below). There,
15 of the 41 shorter pulses around a write to ``USER[5]`` open the entry's
gate twice, once before the reset and once after it. The first is at delay 3
and width 1: the gate opens in cycle 128,216, the reset input falls in cycle
128,218, and the gate opens again in cycle 128,223. At the ports this looks
like one write made after the reset, because the reset clears the first.
The interface's row for this case first allowed the access to be made at
most once, so ``make gate-rules`` failed ``core_reset`` on the RTL. The
outcome is harmless, since the reset clears the first write, and the
interface and specification now state it: a write can be made before the
reset and again after it. The gate check counts the openings of one access
afresh at each core reset.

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
still follow the state before it, so they are judged by the windows there,
and from the second reset cycle on they must be low.

The SRAM checks sit in the macro models, which the bench, the gate-level
simulations and the mutants use alike, and they find their SRAM by instance
name. The clock gate checks are in ``tb/lander_gate_checks.sv``, bound to the
kit's gate cell. The sign-off bench may not reach into the design, and its
gate-level simulation inlines the cells, so the gate rules run only on the
RTL, in a bench built with that file added to its sources. Without it the
bench prints ``clock gates not checked``.
Before judging anything, the checks fail unless they have found all eight
buffer SRAMs, both state SRAMs and, when built in, all 87 gates.

``make gate-rules`` is that bench. It runs the twelve cases of the sign-off
bench, as ``design.json`` lists them, on the RTL in the project's simulator
with the kit's cell models, and takes about 45 seconds. It fails when a run
fails, and when a log lacks the gate summary line or says ``clock gates not
checked``. It is an own check, outside the sign-off bench, and runs in CI
after the mutants and in ``make signoff`` with the other own checks.

Each check was seen to fail on a copy of the RTL with one edit: a buffer SRAM
enabled in every cycle, buffer writes sent to the other bank, a state SRAM
enabled outside its window, the two state SRAM enables made to differ, the
lane context gate held one cycle longer, the detector context gate without
its reset term, a despreader gate and a report queue gate held open, a user
entry gate opened on its neighbour's write, and the expected read count
lowered by one. The per-address state SRAM count and the bound of four
writes for each block were not seen to fail. The ring commands failed on a wrong expected read data, a
read-back after ``RINGOVER`` that expects the discarded write, and a
``RING_CORE_RESET`` with a 20-cycle pulse judged by the rule for long
pulses.

The short-pulse checks failed on a ``RINGBACK`` with a changed reset value,
one with a changed written value, a ``RING_CORE_RESET`` without its
``RINGBACK``, a bench that judged every pulse by the rule for 30 cycles or
more, and one that took every reset before cycle 40 as falling before the
last byte. The check for a response byte before the request's last byte and
the wait before the read-back were not seen to fail. ``make gate-rules``
failed on a copy of the RTL whose context gate drain counter resets to 2
(every run, at the lane context gate) and on a copy whose clock gate wrapper
uses another gate cell of the kit (every run, clock gates not checked).

Surviving mutants
-----------------

The mutants check catches 29 of 30 mutants and 18 of 20 in control logic,
with the shorter pulses of ``core_reset`` as without them. Each of the
three survivors was also run through ``make gate-rules`` on a copy of the RTL
with its change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Shown by
     - ``make gate-rules``
   * - 20
     - the lane and detector context gates' drain counter resets to 2
       rather than 0
     - the context gate rule (closed outside ``T + 25`` to ``T + 951``),
       since the gates stay open for two cycles after every core reset
     - caught in all twelve runs
   * - 92
     - the ring side of the bridge leaves its state for waiting on the old
       acknowledge to a wrong state while that acknowledge is still seen
     - no port or stated rule
     - not caught
   * - 102
     - the ring side raises the request while the old acknowledge is still
       seen, rather than once it has fallen
     - no port or stated rule
     - not caught

Mutant 20 changes only a gate's enable pin, which no port shows, so only the
gate rules catch it. Mutants 92 and 102 act only when a new request finds the
previous acknowledge still seen on the ring side. That needs the acknowledge
to stay up through the six bytes of the next request, which come at least
twelve ``clk_ring`` cycles after the previous response started. At the
stated clocks the core drops its acknowledge within a few ``clk_core`` cycles
of the request falling, and a core reset clears it at once. On a copy of the
RTL that counted them, none of the 1,863 requests of ``core_reset`` started
with the acknowledge seen, short pulses included, and the coverage check
lists that branch of the bridge as never reached. The ``make gate-rules``
runs on copies with mutant 92 or 102 showed nothing but the double write
around a short reset that the unchanged RTL gives too, which the interface
now allows.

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

In the change order's own mutant draw of run 013, 28 of 30 and 18 of 20 are
caught. Besides mutants 20, 92 and 102 of the base, mutant 5 survives: bit 8
of ``sweep_clamp`` with its register output inverted. The register holds its
value through a multiplexer that takes the output back, so the inverted
output makes the held bit toggle every cycle. The lane reads the copy only in
the cycle in which the sweep's first position is at the gains stage, eight
cycles after the copy is taken, and after an even number of toggles the bit
has its own value again. A core reset in between clears the stage flags, so
the copy is not read at all. No port or stated rule can show this mutant. The
same change made as a constant flip of bit 8 of the copy fails ``tracking``,
``mid_slot``, ``core_reset``, ``ring_reset``, ``markers``, ``backpressure``
and ``random``.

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
