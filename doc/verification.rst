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
hexadecimal without a prefix, all others are decimal. The file opens with the
pipeline windows of the model, one ``WINDOW`` line each, ahead of every other
command (see SRAM enable and clock gate rules). The bench starts every
case with both resets low, releases ``rst_ring_n`` after 16 ``clk_ring``
cycles and ``rst_core_n`` 16 ``clk_core`` cycles later, waits 16 ``clk_core``
cycles, and then runs the commands in order. ``rpt_tready`` is
high except inside ``HOLD`` windows.

.. list-table::
   :header-rows: 1

   * - Command
     - Words
     - Action
   * - ``WINDOW``
     - name, cycles
     - Set one pipeline window of the enable rules. All eight must be given,
       each once, before the first other command.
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
       registers read their reset values. Then 796 ring accesses with a
       core reset pulse near the acknowledge (``RING_CORE_RESET``), each
       followed by a read-back of its register (``RINGBACK``): 333 mixed
       reads and writes, 62 of them with pulses of 40 cycles or more, and
       463 writes with pulses of 1 to 7 cycles.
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
across a ring access. The delay counts ``clk_core`` cycles from the
``clk_ring`` edge at which the node takes the request's last byte. The ring
side raises the request at that edge, and the core makes the access two
cycles later.

The case has 796 of them. The first 333 are mixed trials. Long pulses, of
four and six ``clk_ring`` periods (40 and 60 cycles), start at delays 0 to 60
in steps of 3, so they cover a reset before the access, across the
acknowledge and after it. Four more (40 and 50 cycles) start before the last
byte and release the core just after the request is raised. Shorter pulses
have widths of 1, 2, 3, 5, 10, 20, 29, 30, 33, 36 and 39 cycles. Each width
starts at delays -6 to 48 in steps of 3, and at five more delays at which the
reset input rises in cycles 4 to 8, so that the request is first seen in the
first cycles after the reset. The access cycles through a read of
``COHERENCE_THRESHOLD``, a write of 1000 to ``DTX_THRESHOLD``, a write of an
enabled entry to ``USER[5]`` and a read of ``LOOP_GAINS``. The two read
registers hold 200 and 0x63 before each pulse, so a read shows whether it was
made before or after the reset. The last 32 of these start at delays -2 and
-1, with widths of 30, 33, 36, 39, 40, 44, 45 and 60 cycles, and each of the
two writes. Their reset reaches the core just after the request is raised and
before the core has seen it, which leaves the ring side the least time to see
the reset. Each of the 333 is followed by reads of the other three
registers and a write with read-back, and a write trial also by one more
core reset, since a write that lasts leaves the block unlike the model.

The other 463 are writes with nothing but their read-back between them. The
write to ``DTX_THRESHOLD`` meets pulses of 1 to 7 cycles at every delay from 0
to 39 (280 trials), and the write to ``USER[5]`` pulses of 1 to 3 cycles at
the same delays (120 trials). The ring side often misses these pulses, so
they find the core's handling of a request that is still up after the reset.
A second write to ``USER[5]`` would open its entry gate twice, which
``make gate-rules`` catches. The last 63 write ``DTX_THRESHOLD`` with pulses
of 1 to 7 cycles at delays -9 to -1, which end on both sides of the last
edge at which the core can still see the request low. The dense trials come
after the mixed ones, so that those keep their clock phases at a faster core
clock.

The case ends with four reads of ``COHERENCE_THRESHOLD`` whose reset reaches
the core between its acknowledge and the ring side's capture, three
``clk_ring`` periods after the request. At 1.0 GHz a pulse of 45 cycles
starts 22.1 ns after the request and one of 4 cycles ends 0.9 ns before the
capture edge; pulses of 50 and 4 cycles do the same at 0.909 ns (22.4 ns,
and 0.8 ns before the edge). They come last, so that no earlier trial
changes its clock phase.

Held answer
~~~~~~~~~~~

The bridge's core half asserts that its read data and error do not change
from the acknowledge until the synchronized request falls, a core reset
included. The check's flag has no reset and starts low, so that a random
start is not checked, and synthesis removes it. It compares values, so a
reload to the same value is not seen, and its window runs to the request's
fall at the core, a little past the capture. On the RTL before the bridge's
mend, where a core reset cleared the acknowledge and the core answered the
request again, the assertion fails in 422 of the 796 trials at 1.0 GHz and
465 at 0.909 ns (every delay from 0 to 27 and 0 to 30), the first at
11.99 us, and each of the four trials above fails it alone. With the mend
every run passes at both periods. A mend without the reset in the error
term failed 24 trials at delay -1, whose answer falls on the reset's first
edge, with ``armed`` still high: 23 writes answered without error that
never landed, and a read answered with its value from before the reset
(line 3475).

Judging a trial
~~~~~~~~~~~~~~~

The bench judges the response and the ``RINGBACK`` read together, against
the interface's row for a core reset while a ring access is in the bridge.
The response header must match the access, an error response must carry read
data zero, and a read must leave its register at the reset value. The
outcome must then be one of these:

.. list-table::
   :header-rows: 1

   * - Response
     - Read
     - Write
     - Allowed when
   * - Without error, made before the reset
     - the value before the reset
     - a read-back of the reset value, since the reset clears the write
     - ``n <= f`` (delay 0 or more at 1.0 ns)
   * - Without error, made after the reset
     - the reset value
     - a read-back of the written value
     - ``n >= r + 2`` (delay plus width -2 or less at 1.0 ns)
   * - Error, read data zero
     - the reset value on read-back
     - a read-back of the reset value
     - always
   * - Error, read data zero, write made after the reset
     - not told apart from the row above
     - a read-back of the written value
     - ``n >= r + 2``, as for a write made after the reset without error

Here ``n`` is the first ``clk_core`` edge after the ``clk_ring`` edge that
takes the last byte, the one at which the core's synchronizer first samples
the request, and ``rst_core_n`` falls 200 ps after edge ``f`` and rises 200 ps
after edge ``r``. The core's reset synchronizer holds the core in reset at
edges ``f + 3`` to ``r + 2``. An access made before the reset comes at edge
``n + 2``, so it must come before ``f + 3``. The core's request synchronizer
runs through the reset, and the core serves a request again only once it has
seen it low. At edge ``r + 3``, the first out of reset, it sees the request as
sampled at edge ``r + 1``, so a request that is first sampled at ``r + 2`` or
later is the only one that can be made after the reset. The bench takes ``n``
from the time of the ``clk_ring`` edge, and lets a core edge that falls on it
count either way. The crossings have no delay in the simulation.

The last row is the interface's case of a request that reaches the core after
the reset has ended, while the ring side has not yet seen the reset. The core
makes the write, and the ring side then drops the request and answers with an
error (see Error response with a write made after the reset). The bench
counts these trials apart and prints their number on a line of their own.

Any other outcome fails the run. In particular a write that lasts although
its request was sampled before the reset ended (``n <= r + 1``) fails, with
or without an error response, since the core has then made it again after
the reset. Exactly one response is checked twice over. A second one would arrive either
while no access is open or before the read-back's request is complete, and
the bench fails on both.

The interface's rule of four ``clk_ring`` periods (40 cycles at 1.0 ns, 45 at
0.909 ns) is checked as well. The bench prints that threshold for the period
it runs at and counts long and shorter pulses apart. A pulse at or above the
threshold that meets the access, which the bench takes as ``rst_core_n``
still low at edge ``n`` (``r >= n``), must keep the access from being made
after the reset. A read made after it, or a write that lasts with or without
an error, then fails the run with a message that names the rule, the width
and the threshold. A long pulse that ended before the request was raised is
judged as an earlier reset, by the table alone. Every long pulse of
``core_reset`` ends at delay plus width 4 or later, so all of them (62 at
1.0 ns, 30 at 0.909 ns) come under the rule. Note that ``r >= n`` already
excludes ``n >= r + 2``, so the rule fails no trial that the table would
pass. It fails the same trials first, with its own message.

On the current RTL at 1.0 GHz, ``core_reset`` passes with these outcomes for
its 796 trials:

.. list-table::
   :header-rows: 1

   * - Pulse
     - Access
     - Outcome
     - Trials
   * - 40 cycles or more
     - read or write
     - its own result, made before the reset
     - 24
   * -
     -
     - error
     - 38
   * - 1 to 39 cycles
     - read
     - made before the reset
     - 44
   * -
     -
     - made after the reset
     - 1
   * -
     -
     - error
     - 82
   * -
     - write
     - no error, made before the reset (reads back the reset value)
     - 184
   * -
     -
     - no error, made after the reset (lasts)
     - 23
   * -
     -
     - error
     - 393
   * -
     -
     - error, made after the reset (lasts)
     - 7

No pulse of 40 cycles or more led to an access made after the reset. Every
access made after it comes from a pulse that ends before the last byte.

Double write after a short core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the bridge fix, the core's request synchronizer was reset with the
core and the core served requests again from the first cycle after a reset.
After a short reset that the ring side missed, the core could still see a
request that it had already served, and make it again once the synchronizer
passed it. If the ring side had dropped the request in the meantime, the ring
node's register, which holds the write data and then the response, already
held the response (zero for a write), and the second write stored zero. This
was first seen at 0.909 ns, in ``core_reset`` at line 2896 (delay 27, width
1) and five more trials (lines 4201, 4243, 4441, 5431 and 5455), and at
1.0 ns only in a separate sweep of short pulses, at delay 24 and width 1.
Where the ring side had not yet dropped the request, the write was made twice
with its own data, which showed at the ports as one write made after the
reset, and at the entry gate of ``USER[5]`` as two openings.

The fix keeps the request synchronizer running through a core reset and
holds the core off until it has seen the request low, so a request that is
still up when the core leaves reset is acknowledged with an error and not
made. Since then the bench holds the RTL to the table above, and the gate
check allows one opening of an entry gate for each access, across a reset.

The trials and checks were run on a copy of the RTL before the fix:

.. list-table::
   :header-rows: 1

   * - Bench
     - 1.0 ns
     - 0.909 ns
   * - earlier judgement, current case
     - fails at line 5861 (delay 24, width 1)
     - fails at line 2896 (delay 27, width 1)
   * - current judgement and case
     - fails at line 2770 (delay 0, width 1)
     - fails at line 2770
   * - earlier judgement with the gate checks
     - fails at cycle 128,453
     - not run

.. code-block:: text

   BENCH FAIL: line 5861 (delay 24, width 1): register 00000009 reads 00000000 after the write, expected 00000040 or 000003e8
   BENCH FAIL: line 2770 (delay 0, width 1): write made after the reset, but its request reached the core before the reset ended, register 00000009 reads 000003e8, expected its reset value 00000040
   BENCH FAIL: cycle 128453: user entry 5 clock gate open in 2 cycles of one ring write

The copy of the bench that goes on, with the current judgement, found 319
failed trials at 1.0 ns and 364 at 0.909 ns on that RTL. At 1.0 ns, 14 of
the dense writes to ``DTX_THRESHOLD`` store zero (widths 1 to 7, with the
pulse ending at delay 25 or 26), 228 writes last although their request was
sampled before the reset ended, 19 reads are made after the reset in the same
way, and 58 writes last after an error response although their request was
sampled before the reset ended. At 0.909 ns the six trials above store zero
again, with 14 dense ones.

Error response with a write made after the reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven dense trials with delay plus width -2 (delays -3 to -9, widths 1
to 7, lines 6625 to 6721) get an error response while their write is in
effect, at 1.0 ns and at 0.909 ns alike. Their pin pulse ends before the last
byte, but the core's synchronized reset is still high at the ``clk_ring``
edge that takes it, from 0.1 ns before that edge to 0.9 ns after it at
1.0 ns. The ring side raises the request at that edge, since its own
synchronizer does not show the reset yet. The core leaves reset, sees the
request low and then high, and makes the write 1.9 ns after the edge. Two
ring edges later the ring side's synchronizer shows the reset before the
acknowledge, so the ring side drops the request and answers with an error.
The interface states this outcome for a request that reaches the core after
the reset has ended. The RTL before the bridge fix gives the same outcome
there.

The bench allows it only where a write made after the reset without error is
allowed (``n >= r + 2``). One edge later the core still sees the request when
it leaves reset and must refuse it, so a write that lasts at delay plus width
-1 or 0 fails the run, error or not. On the current RTL the 16 writes at delay
plus width -1 or 0 (14 dense, and lines 3223 and 3454 to ``USER[5]``) all get
an error and leave the reset value, at both periods. On the RTL before the
bridge fix, 13 of them keep their write after an error response (11 dense,
and both writes to ``USER[5]``), and the copy that goes on fails each one.
With the case cut down to its ``WINDOW`` lines and one trial, the bench
passes a pulse of width 2 at delay -4 on both RTLs, and at delay -3 passes it
on the current RTL and fails it on the RTL before the fix:

.. code-block:: text

   BENCH FAIL: line 10 (delay -3, width 2): error response, but the write lasts although its request reached the core before the reset ended, register 00000009 reads 000003e8, expected its reset value 00000040

Lines 3223 and 3454, cut down in the same way, fail there with the same
message for register ``00000045``. The cut-down cases were not committed.

Faster core clock
~~~~~~~~~~~~~~~~~

The bench runs at another core period with ``+period_ns``. It places the
clock edges at multiples of half the period from time zero, because a half
period such as 0.4545 ns rounds to the picosecond and would otherwise run the
clock at 0.910 ns. Every wait and time-out of the bench that spans ring
cycles is converted with the given period.

All twelve runs were made at ``+period_ns=0.909`` on the current RTL and
cases:

.. list-table::
   :header-rows: 1

   * - Run
     - At 0.909 ns
   * - ``workload``, ``back_to_back``
     - pass, with ``latency_cycles`` 952 and ``sweep_cycles`` 896 as at 1.0 ns
   * - ``format0``, ``cover``, ``tracking``, ``ring``, ``mid_slot``,
       ``core_reset``, ``ring_reset``, ``markers``, ``backpressure``,
       ``random``
     - pass

At 0.909 ns ``core_reset`` counts 11 own and 19 error responses for pulses of
45 cycles or more, 44 reads before the reset, 2 after it and 94 errors, and
154 writes before the reset, 23 after it and 442 errors for shorter pulses,
with the same seven writes made after the reset and answered with an error.
The 1.1 GHz grade's sign-off configurations take ``design_1100.json``,
whose ``clk_core`` period is 0.909 ns, so sign-off's bench, gate simulation,
mutants and power workload of those configurations run all twelve runs at
0.909 ns, and CI runs the grade's bench (``make bench-grade``).

The long-pulse rule was seen to fail on the RTL before the bridge fix at
0.909 ns, with the threshold fixed at 30 cycles in a copy of the bench. A
case of the 32 trials at delays -2 and -1 alone (the ``WINDOW`` lines and
lines 5427 to 5810 of ``core_reset``) failed as the interface's worked case
predicts:

.. code-block:: text

   BENCH FAIL: line 14 (delay -2, width 30): write made after a long core reset (width 30, threshold 30 cycles), which the ring side must see before the core leaves it so that the access is never made after it. Response error 1, register 00000009 reads 00000000, expected its reset value 00000040

The ring side answered with an error, but the core had already taken the
request through its synchronizer and made the write, which stored zero by
the fault above. The whole of ``core_reset`` with that copy stops at line
2770 by the table. With every trial judged and none stopping the run, the
rule failed three writes there, at lines 4441 (delay -24), 5431 (delay -2)
and 5455 (delay -1), all of width 30 and stored as zero after an error. With
the threshold at 33 or 34 cycles (three ring periods) or left at 45, the rule
failed nothing on that RTL, because the simulation has no delay on the
crossings and three periods are just enough there. Nor did it at 1.0 ns with
30 cycles. The current RTL passes ``core_reset`` and the cut-down case with
30 cycles at 0.909 ns, since its core refuses a request that is still up
when it leaves reset. The cut-down case and the copies of the bench were not
committed.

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
       one cycle for a write that the case expects to be accepted, and in at
       most one for a write that a core reset meets, counted across the
       reset
   * - Report queue gates
     - open only from ``T + 25`` to the slot's marker handshake, in no more
       cycles than the words reported (17 more for each core reset)
   * - Every clock gate
     - open in every cycle of a core reset

A core reset ends every window. A sweep cut by it gets no read count, and
scan mode is not judged. In the first cycle of a reset the SRAM chip enables
still follow the state before it, so they are judged by the windows there,
and from the second reset cycle on they must be low.

Pipeline windows
~~~~~~~~~~~~~~~~

The cycle figures of the table are pipeline depths of the RTL, so the bench
does not fix them. The model keeps them in one table,
``PIPELINE_WINDOWS`` in ``model/lander_model.py``, with the values of the
specification, and the generator writes them at the top of every case file.
The bench reads them before the run and hands them to the package. A
retimed design changes the model and the specification, and its cases then
carry the new windows to the bench. A case without all eight windows, or
with an unknown, repeated, malformed or late ``WINDOW`` line, fails before
the run starts, and the package refuses to judge anything without them.

.. list-table::
   :header-rows: 1

   * - Window
     - Value
     - How the rules hold the RTL to it
   * - ``READ_START``, ``GROUP_CYCLES``, ``GROUP_READS``, ``SWEEP_GROUPS``
     - 24, 112, 112, 8
     - exactly, since every read must lie in its group's window and each SRAM
       must be read in all 224 cycles of its windows
   * - ``CONTEXT_FIRST``, ``CONTEXT_LAST``
     - 25, 951
     - exactly by the context gates, which must be open in every cycle of the
       window and closed outside it, but only in ``make gate-rules``. The
       state SRAMs and the report queue gates need only stay inside it.
   * - ``WRITE_REACH``
     - 18
     - a bound, as the specification states it (within 18 cycles after a
       beat), for buffer writes and despreader gates
   * - ``QUEUE_WORDS``
     - 17
     - a bound on the report queue gate cycles allowed for each core reset

Each window was changed by one on a case that the generator wrote again with
the model's table changed. These cases were run in this run of the bench and
not committed. ``WRITE_REACH`` 17 fails ``format0``:

.. code-block:: text

   BENCH FAIL: cycle 2523: buffer SRAM 2 written with no RE beat of an open slot of its bank in the 17 cycles before

and 19 passes, as a bound does. ``CONTEXT_LAST`` 952 fails ``markers`` with
the gate checks built in:

.. code-block:: text

   BENCH FAIL: cycle 3599: lane context gate enable 0, inside T + 25 to T + 952 of a sweep

``CONTEXT_LAST`` 950 fails there at cycle 3598 with the gate open outside the
window. Without the gate checks both pass. ``CONTEXT_FIRST`` 24 and 26 fail
the same way, and ``READ_START`` 23 and 25, ``GROUP_CYCLES`` 111,
``GROUP_READS`` 111 and 113 and ``SWEEP_GROUPS`` 4 fail ``markers`` in the
sign-off bench too. ``QUEUE_WORDS`` 16 passes. Only ``backpressure`` stores
words in the report queue, and it has no core reset, so the allowance is
never used. A case without its ``WINDOW`` lines fails with ``no window
READ_START, so the enable rules cannot be judged``, and a missing window, an
unknown name, a value with a letter or a sign, a third word, a repeated name,
a ``WINDOW`` line after a command and ``CONTEXT_FIRST`` after
``CONTEXT_LAST`` each failed with their own message. A copy of the bench
without its own check failed in the package at cycle 3, with ``pipeline
windows: no window QUEUE_WORDS, so no enable rule can be judged``.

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
with the kit's cell models, and takes about 100 seconds. It fails when a run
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
writes for each block were not seen to fail. The ring commands failed on a
wrong expected read data and on a read-back after ``RINGOVER`` that expects
the discarded write.

The trial checks failed on a ``RINGBACK`` with a changed reset value, one
with a changed written value, a ``RING_CORE_RESET`` without its
``RINGBACK``, and the RTL before the bridge fix (see Double write after a
short core reset and Error response with a write made after the reset). The
check for a response byte before the request's last byte and the wait before
the read-back were not seen to fail. ``make gate-rules`` failed on a copy of the RTL whose context gate drain counter
resets to 2 (every run, at the lane context gate) and on a copy whose clock
gate wrapper uses another gate cell of the kit (every run, clock gates not
checked). The entry gate count across a reset failed on the RTL before the
fix, in a bench with the earlier judgement, which passes that trial.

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
of the request falling, a core reset included, since the acknowledge follows
the synchronized request. On a copy of the
RTL that counted them, none of the 1,863 requests of the earlier
``core_reset`` started with the acknowledge seen, short pulses included, and
the coverage check lists that branch of the bridge as never reached. A
monitor bound into the bench found the same on the case before the dense
trials, for the 2,996 requests that the ring side raised at 1.0 ns and the
3,000 at 0.909 ns. The ``make gate-rules`` runs on copies with mutant 92 or 102
showed nothing but the double write around a short reset that the RTL
before the bridge fix gave too. These mutant runs were made on that RTL.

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

Four scripts judge the final layouts of all three revisions and of the
compact derivative on what sign-off does not hold to the specification's
figure or does not time:

- ``make port-skew`` (``flow/port_skew.tcl``, ``scripts/check_port_skew.py``)
  finds the registers on port paths with the timer and holds each to 30 ps
  from its clock's mean arrival, at every corner in both modes. It reads the
  flow's extraction, which gives 1 to 2 ps less than sign-off's own. It was
  seen to fail with the bound set below the measured figure, and on missing,
  cut-off and inconsistent reports.
- ``make shift-phase`` (``flow/shift_phase.tcl``) first runs
  ``scripts/check_scan_enable.py``, which fails unless every scan flop's SE
  reaches ``scan_en``, and every clock gate's test enable ``scan_mode``,
  through buffers alone, and every flop is a scan flop. This is the proof
  behind the shift constraints' hold exceptions between the clocks. It then
  times shift at SS, TT and FF with ``clk_ring``'s source latency at 0 and
  at +100 and -100 ps, and fails on any negative slack or a missing report.
  The scan-enable check was seen to fail on copies of the final netlist with
  one SE moved to a logic net, a NAND2 and an inverter in the tree, and the
  timing with the constraints of release 1.0.1 (hold -92.8 ps at FF with
  ``clk_ring`` 100 ps late). In the same sessions it times capture, with
  ``scan_mode`` high, ``scan_en`` low and one clock pulsed alone at 100 MHz,
  and gives ``scan_en``'s earliest and latest arrival at the SE pins; capture
  was seen to fail with a 1 ps capture clock (``CAPTURE_PERIOD_PS=1``).
- ``make spares`` (placed DEF, in CI) and ``make spares-final``
  (``scripts/check_spares.py``) hold the spare cells to their plan: every
  group's cell types and names, fixed places, every placement site within
  20 um of a group with a free ``clk_core`` flop, tied inputs and open
  outputs of the free spares, and each spare flop's SE on ``scan_en``, its
  scan input and output on a chain and its clock on an ungated leaf of its
  domain. Its 42 unit tests show each rule fail once, among them a group with
  a cell removed, a spare flop off its chain, a flop behind a clock gate and a
  ``clk_ring`` flop on the core clock.
- ``make check-floorplan`` holds the placed design to the outline, the
  utilization at start (frozen at 53%, at most 55%, and 60.4% to 61.5% for
  the compact derivative, from its footprint's settings) and the scan
  targets. It was seen to fail on the grade's netlist with the ceiling set to
  53%, and it fails when a footprint's setting is missing.

Three more scripts hold the footprints to each other:

- ``scripts/def_digest.py`` holds final and placed DEFs, without their
  headers, to kept digests. Every layout is built as in release 1.4 and then
  mended in metal, and ``make signoff`` checks both DEFs of each: before the
  mend, the released base's routed DEF against release 1.2's, the released
  change order's, the metal revision's and the compact base's against
  release 1.3's, and the compact change order's against the layout of its
  trial, and after it each final DEF against the digest of run 026 (``make
  layout-digest``, ``eco-digest``, ``metal-digest``, each with
  ``FOOTPRINT=compact`` where it applies); CI checks both footprints'
  placed DEFs (``make place-digest``). Its unit tests show it fail on a
  moved cell, a cut-off DEF and an unreadable digest file, and each make
  target failed once on a copy of its DEF with one cell moved by 1 nm (run
  024).
- ``scripts/compare_footprints.py`` (``make FOOTPRINT=compact
  compare-footprints``) holds the compact derivative's abstract to the
  released one: the same height, every pin on the same edge in the same
  order, the west and east pins at the released heights, and the north and
  south pins moved by one offset per edge, so at the released spacing. Its
  unit tests show it fail on a west pin moved by 1 um, two north pins
  swapped, north pins moved by different offsets, one south pin moved,
  another height, a pin on another edge and a missing file.
- The compact derivative runs the same bench, mutants and gate rules as the
  base, since it has the base's RTL and netlist; its sign-off configurations
  run them at both grades. The compact change order runs the released change
  order's patched bench and mutants, since it has the same patched RTL, and
  its own scripts (``make FOOTPRINT=compact eco-checks``) are the released
  change order's on its own layout, with the spare-cell check added for
  both.

Every configuration has a sign-off goal of at least 0.009 ns on
``hold_slack_ns``, the +9.0 ps at FF promised to the chip. The goal was seen
to fail with its bound raised to 0.012 ns on the compact change order's
+11.1 ps (run 024).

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

Metal revision
--------------

The metal revision's model, case generator, unit tests and bench changes are
the patch ``metal/bench.patch``, which ``make metal-src`` applies with the
RTL patch to a copy of the sources. Unlike the change order's, it also
patches the bench's copy, since a set and a clear of ``STATUS`` bit 3 in the
same cycle need an access made in an exact cycle. Two case commands do that:
``ALIGN`` holds a slot's last beat until a ring access can land at a given
offset from it, and ``RINGAT`` makes a ``STATUS`` access in exactly that
cycle. The locked bench in ``tb/`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - What the metal revision adds
   * - ``ring``
     - ``ID`` reads 0x4C50_0102. Coherent, format 0 and error reports leave
       bit 3 clear and a DTX report in differential mode sets it. A write of
       0x7 leaves it set and one of 0x8 clears it. Timed reads at the push
       cycle of a differential report read 0 and one cycle later 8, a write
       of 1 in the push cycle leaves it set (set wins) and one a cycle later
       clears it.
   * - ``backpressure``
     - a differential report that the queue drops sets bit 3, with every
       kept report coherent (``STATUS`` reads 9).
   * - ``core_reset``
     - bit 3 reads 8 before a core reset and 0 after it.

The other nine cases are the base revision's. On the base RTL the ``ring``,
``backpressure`` and ``core_reset`` runs fail at these checks, at both
periods. The unit tests plant faults in the model (bit 3 never set, set by
every report, by error reports, only by kept reports, by the DTX bit, clear
winning over set, kept through a core reset) and each changes a case file or
a modelled result.

The bridge's mend
-----------------

Every layout is the one of release 1.4, held to its digest, with the mend
made in metal by ``flow/mend.tcl`` (specification, The bridge's mend). The
stage checks the structure it changes and stops otherwise: run on a database
that already holds the mend, it stopped at the acknowledge's D, which an
inverter drives there instead of the reset gate. It also stops when a cell
was added, removed, moved or resized, and sign-off's ``frozen`` check of the
base configurations holds the final layout's base layers, placement, clock
tree, pins and outline to the routed DEF before the mend, with a goal of
zero changed cells. The equivalence proof of each final netlist is made
against the mended RTL; the mended base's final netlist against the RTL of
its base layers gave NOT-EQUIVALENT, at ``ring_out_data[0]``, as it must.
