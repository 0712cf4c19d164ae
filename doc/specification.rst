Lander-PUCCH specification
==========================

Lander-PUCCH detects NR PUCCH formats 0 and 1 for up to 64 users per slot,
each on its own PRB and cyclic shift, from two receive antennas. The receiver
chip carries eight copies of the block, one per beam group. The block is one
flat level, ``lander_pucch``, built in ASAP7 with its core logic on
``clk_core`` at 1.0 GHz (or at 909 ps in the 1.1 GHz grade) and a
configuration ring on ``clk_ring`` at 100 MHz.
It holds eight ``fakeram_256x64`` macros for the symbol buffer and two
``fakeram7_64x28`` macros for the users' loop state.

Resource elements (REs) arrive on the west edge. They are despread and written
to the symbol buffer while the slot is open. Once the slot closes, a sweep
reads the buffer in a fixed order through one tracking lane and the detector,
and the reports leave on the east edge at fixed offsets from the slot's last
RE. This document gives the function bit for bit and the timing cycle for
cycle. The reference model (``model/lander_model.py``) computes exactly what
is written here, and the testbench compares the RTL with it. Port signals,
stream rules, the ring packet and the register map are in the interface
document (``doc/interface.rst``).

Conventions
-----------

Integers are two's complement. ``a >> n`` is an arithmetic shift right, so it
rounds toward minus infinity. ``sat(w, x)`` clamps ``x`` to the signed range of
``w`` bits, and ``usat(w, x)`` to ``[0, 2**w - 1]``. ``wrap(w, x)`` keeps the
low ``w`` bits as a signed value. A complex value has an in-phase part ``.i``
and a quadrature part ``.q``. Products and sums are exact unless a shift,
``sat`` or ``wrap`` is written.

Cycle ``n`` of a clock is the time between its rising edges ``n`` and
``n + 1``. A handshake happens in cycle ``n`` when TVALID and TREADY are both
high in that cycle, so the receiver takes the data at edge ``n + 1``.
``T`` always names the cycle of a slot's last-RE handshake.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Input slices
     - register slices on the RE and slot streams at the west pins, and the
       ``re_tready`` gate
   * - Despreader
     - block framing, PRB lookup, base-sequence removal, 12-point DFT per
       antenna, bin selection, format 0 candidate energies, buffer writes
   * - Symbol buffer
     - eight ``fakeram_256x64`` in two banks, with each bank's enable
       snapshot, complete flags and slot tag
   * - Sweep controller
     - start delay, fixed read order, settings copy, state-SRAM addressing
   * - Tracking lane
     - cover removal, discriminator product, the eight-user loop, NCO,
       derotation, two ``fakeram7_64x28`` for frequency and drift
   * - Detector
     - per-user accumulators, coherence test, coherent or differential
       decision, format 0 decision, metric and DTX
   * - Report path
     - report assembly, 16-entry report queue with the marker reservation,
       output slice at the east pins
   * - Register file
     - user table, thresholds, gains, status and counters
   * - Ring node and bridge
     - ring packets on ``clk_ring``, four-phase bridge to the register file

The block has one tracking lane. A full slot of 896 user-symbols takes 896
cycles to sweep.

Slot timing
-----------

Normal operation
~~~~~~~~~~~~~~~~

A slot starts with a handshake on the slot stream. Its word carries the
slot's base-sequence group ``u``, the 14 per-symbol cyclic-shift offsets
``ncs[l]`` and a 3-bit tag. The slot takes the next bank, alternating A, B,
A and so on, starting with bank A after a core reset. At the strobe the
enables of the user table are copied into the bank's 64-bit snapshot, and
this copy decides both the despreading and the sweep of the slot.

REs then follow in symbol order, twelve consecutive beats per PRB and symbol,
with PRB order free within a symbol. A beat belongs to the slot whose strobe
was handshaken in the same or an earlier cycle. The beat with ``re_tlast``
closes the slot. ``slot_tready`` is low while a slot is open.

The last-RE handshake in cycle ``T`` starts the slot's sweep. The sweep reads
position ``p`` (0 to 895) in cycle ``T + 24 + p``. Position ``p`` stands for
group ``g = p div 112``, symbol ``l = (p mod 112) div 8`` and user
``u = 8g + (p mod 8)``, so the sweep runs group by group, symbol by symbol
within the group and user by user within the symbol. Every position is read,
whether or not a user holds it.

Each enabled user of the slot gives one report. With ``rpt_tready`` held high,
the report of user ``u = 8g + i`` is handshaken in cycle

    ``T + 160 + 112 g + i``

and the slot-end marker, which alone carries ``rpt_tlast``, in cycle
``T + 952``. Users that are not enabled leave an idle cycle. So every report
of every slot leaves at the same offset from its last RE, whichever users are
enabled, and ``latency_cycles`` is 952 against the limit of 960 (896 plus 64).

Pacing and bank reuse
~~~~~~~~~~~~~~~~~~~~~

The sweep takes 896 cycles, so a slot's last RE must wait for the previous
sweep to have read its last position. A beat with ``re_tlast`` high can be
accepted in cycle ``t`` only when

- ``t >= T_prev + 896``, where ``T_prev`` is the previous last-RE handshake
  of an open slot (no bound after a core reset), and
- ``occupancy(t) + reserved(t) <= 15`` in the report queue (see Report path).

The rule holds for every beat with ``re_tlast`` high, also one that finds no
open slot, because the gate at the pins does not know whether a slot is open.
Both terms are functions of the block's state at the start of cycle ``t``, and
the RTL holds them in a register, so ``re_tready`` is that register AND
(NOT ``re_tlast`` OR the registered sweep-free flag), one gate between
adjacent pins. Short slots offered back to back are therefore paced at
exactly 896 cycles (``sweep_cycles``). With full slots of 64 users the RE
stream, at one RE per cycle (10,752 cycles), is the limit.

A bank can take a new slot once its previous sweep has read its last
position. ``slot_tready`` is high in a running cycle ``t`` exactly when no
slot is open at the start of ``t`` and the bank it would take was last swept
from a last-RE handshake ``T_bank`` with ``t >= T_bank + 920`` (or has never
been used since reset).

Upstream rule
~~~~~~~~~~~~~

Upstream raises ``slot_tvalid`` for a slot only after the previous slot's
``re_tlast`` beat has been handshaken. After a core reset in mid-slot the rest
of the old slot, its ``re_tlast`` beat included, then finds no open slot and
is dropped, and the next strobe starts the next slot cleanly.

RE blocks and drops
~~~~~~~~~~~~~~~~~~~

While a slot is open, its accepted beats are grouped into blocks of twelve,
counted from the slot's first beat. Beat ``n`` (0 to 11) of a block is
subcarrier ``n`` of the PRB. The block's PRB and symbol are those in
``re_tuser`` of its first beat. A block is used when all of these hold:

1. its PRB is at most 274 and its symbol at most 13,
2. an enabled user of the slot's snapshot has that PRB (the lowest such user
   index is the owner),
3. the symbol lies in the owner's symbols, ``first <= l < first + count``,
4. the symbol is the owner's next expected symbol ``next[u]``.

``next[u]`` is set to the user's first symbol at the strobe and advances by
one with each used block. Any other block is dropped, and its twelve beats are
counted as dropped. Beats accepted while no slot is open are dropped and
counted one by one (a beat offered with a strobe that is not yet accepted is
such a beat), and so are the beats of a partial block cut short by
``re_tlast``. At the last-RE handshake a user's complete flag is set when
``next[u] == first + count``. The complete flags and the tag are stored with
the bank.

An enabled user that is not complete gets an error report and keeps its loop
state, so no decision is ever taken from rows that the slot did not write.
This covers an early ``re_tlast``, a missing PRB, a user enabled after the
strobe (it is not in the snapshot, so it is neither despread nor reported), a
second user on a PRB that a lower user owns, and a symbol of 14 or 15 in
``re_tuser``.

Despreader arithmetic
---------------------

For a block with samples ``x[a][n]`` (antenna ``a`` in 0 and 1, subcarrier
``n`` in 0 to 11, 16-bit I and Q) of the slot with group ``u``:

Base-sequence removal
~~~~~~~~~~~~~~~~~~~~~

The slot word's group field has five bits. Groups 30 and 31 are not defined
by the standard, and the block uses the phase -3 on every subcarrier for them.
``phi[u][n]`` is the phase table of length-12 low-PAPR base sequences of
3GPP TS 38.211, "Physical channels and modulation", section 5.2.2.2, Table
5.2.2.2-2 (entries -3, -1, 1, 3, in units of pi/4). The conjugate of the
sequence, scaled by the square root of two, is ``(p - jq)`` with
``p = +1`` where ``|phi| == 1`` and ``p = -1`` where ``|phi| == 3``, and
``q = sign(phi)``::

    y[a][n].i = x[a][n].i * p + x[a][n].q * q
    y[a][n].q = x[a][n].q * p - x[a][n].i * q

DFT and bins
~~~~~~~~~~~~

The twiddle for ``m = 0..11`` is ``W[m] = (C[m], S[m])`` with
``C[m] = round(256 cos(2 pi m / 12))`` and
``S[m] = round(-256 sin(2 pi m / 12))``, where ``round(v)`` is
``floor(v + 0.5)``. So ``C`` runs 256, 222, 128, 0, -128, -222, -256, ...::

    X[a][k].i = sum over n of ( y.i * C[(n k) mod 12] - y.q * S[(n k) mod 12] )
    X[a][k].q = sum over n of ( y.i * S[(n k) mod 12] + y.q * C[(n k) mod 12] )
    z[a][k]   = ( sat(16, X[a][k].i >> 10), sat(16, X[a][k].q >> 10) )

Bin ``k`` holds cyclic shift ``k``. For the owner with initial cyclic shift
``m0`` at symbol ``l``, the bin of candidate ``mcs`` is
``k = (m0 + mcs + ncs[l]) mod 12``.

Buffer words
~~~~~~~~~~~~

A format 1 user's block writes one word, its bin for ``mcs = 0``:
bits 15:0 ``z[0].i``, 31:16 ``z[0].q``, 47:32 ``z[1].i``, 63:48 ``z[1].q``.

A format 0 user's block at symbol ordinal ``j = l - first`` (0 or 1) writes
four words ``w = 0..3`` to rows ``4j + w``. For each candidate::

    E[mcs] = ( z[0].i**2 + z[0].q**2 + z[1].i**2 + z[1].q**2 ) >> 2

taken at bin ``(m0 + mcs + ncs[l]) mod 12``. Word ``w`` holds ``E[3w]`` in
bits 31:0 and ``E[3w + 1]`` in bits 63:32, so the four words carry the
candidates 0, 1, 3, 4, 6, 7, 9 and 10.

Symbol buffer
-------------

Bank A is SRAMs 0 to 3 and bank B is SRAMs 4 to 7. User ``u = 8g + i`` at row
``l`` goes to SRAM ``g mod 4`` of its bank, at address
``112 (g div 4) + 8 l + i``. A format 1 user's row is its absolute symbol
``l``. A format 0 user uses rows 0 to 7 as above. A bank is only ever written
by the despreader or read by the sweep, never both in one cycle, so the
single-port macros suffice. Rows that the slot did not write hold older data,
which the complete flags keep out of every decision.

Tracking lane
-------------

The lane works on format 1 users that are enabled in the slot and complete.
Other positions pass through without effect. For such a user with first
symbol ``first``, count ``N``, cover index ``occ`` and samples ``z[l]`` from
the buffer, the symbol ordinal is ``m = l - first``. Even ``m`` are DMRS
symbols with DMRS ordinal ``d = m / 2``, odd ``m`` are UCI symbols with UCI
ordinal ``v = (m - 1) / 2``. ``Nd = ceil(N / 2)`` and ``Nu = floor(N / 2)``.

Cover removal
~~~~~~~~~~~~~

The time-domain cover is ``exp(j 2 pi phi_occ / Nsf)``, with ``phi_occ`` from
3GPP TS 38.211, section 6.3.2.4.1, Table 6.3.2.4.1-2, for the cover length
``Nsf = Nd`` and position ``d`` on DMRS symbols, and ``Nsf = Nu`` and position
``v`` on UCI symbols, both with index ``occ``. The DMRS and UCI covers are
removed ahead of the loop, because a cover's phase steps between DMRS symbols
would otherwise read as frequency. With ``theta = 2 pi phi_occ / Nsf``,
``CW = round(4096 cos theta)`` and ``SW = round(4096 sin theta)``::

    zc[a].i = sat(16, (z[a].i * CW + z[a].q * SW) >> 12)
    zc[a].q = sat(16, (z[a].q * CW - z[a].i * SW) >> 12)

The cover table for ``Nsf = 2..7`` (index rows 0 to ``Nsf - 1``) is::

    2: 00, 01
    3: 000, 012, 021
    4: 0000, 0202, 0022, 0220
    5: 00000, 01234, 02413, 03142, 04321
    6: 000000, 012345, 024024, 030303, 042042, 054321
    7: 0000000, 0123456, 0246135, 0362514, 0415263, 0531642, 0654321

Discriminator product
~~~~~~~~~~~~~~~~~~~~~

On each DMRS symbol with ``d >= 1`` the two-antenna product of successive
cover-free DMRS samples is formed ahead of the loop, with ``pr`` the user's
previous DMRS sample and ``cu`` the current one::

    P.i = sat(20, (sum over a of (pr[a].i * cu[a].i + pr[a].q * cu[a].q)) >> 12)
    P.q = sat(20, (sum over a of (pr[a].i * cu[a].q - pr[a].q * cu[a].i)) >> 12)

NCO table
~~~~~~~~~

For ``k = 0..1023``, ``NC[k] = round(4096 cos(2 pi k / 1024))`` and
``NS[k] = round(4096 sin(2 pi k / 1024))``. The cover table and the NCO table
are generated into ``rtl/lander_tables_pkg.sv`` by ``model/gen_tables.py``,
which the model also uses, so both sides read the same numbers.

Loop
~~~~

A user's state is its phase ``ph`` (28 bits, unsigned, 2**28 units a turn),
frequency ``f`` and drift ``dr`` (each 28 bits, signed, 2**-28 turn a symbol).
Frequency and drift are kept in the two ``fakeram7_64x28`` at address ``u``
and carry from slot to slot. A per-user fresh bit is set by a core reset and
by every accepted write that changes a field of the user's entry other than
its enable. A user whose fresh bit is set starts the slot with ``f = 0`` and
``dr = 0`` in place of the SRAM's values. ``kp`` and ``ki`` are the loop
gains (shifts, 0 to 15) from ``LOOP_GAINS``. For every symbol of the user, in
order::

    if m == 0:
        ph = 0
        f, dr = (0, 0) if fresh else (freq_sram[u], drift_sram[u])

    # derotation for the detector
    k  = ph >> 18
    zd[a].i = sat(16, (zc[a].i * NC[k] + zc[a].q * NS[k]) >> 12)
    zd[a].q = sat(16, (zc[a].q * NC[k] - zc[a].i * NS[k]) >> 12)

    # loop update on DMRS symbols after the first
    if m is even and m >= 2:
        k2   = (2 f mod 2**28) >> 18
        e    = sat(18, (P.q * NC[k2] - P.i * NS[k2]) >> 12)
        prop = (e * 1024) >> kp
        intg = (e * 1024) >> ki
        f    = wrap(28, f + dr + prop)
        dr   = wrap(28, dr + intg)

    if m is even:
        pr = zc          # the previous DMRS sample for the next product

    ph = (ph + f) mod 2**28

After the user's last symbol its ``f`` and ``dr`` are written back to the two
SRAMs and its fresh bit is cleared. ``e`` is the imaginary part of ``P``
rotated back by the NCO's predicted two-symbol step, so the loop drives the
residual rotation between DMRS symbols to zero. ``prop`` is the proportional
frequency correction.

Loop timing
~~~~~~~~~~~

The lane is an eight-stage pipeline in which the eight users of a group
circulate, one user-symbol per cycle, so each user's update closes in exactly
eight cycles. The proportional term ``prop`` is held in a register stage of
its own and passed to the next register by a wire alone, so that a later
change can clamp it within a whole cycle. A user's frequency and drift are
read from the state SRAMs when its first symbol enters the loop (unless the
user is fresh) and written back after its last symbol, on other cycles, so
one port suffices. The read data is not registered. It passes the fresh and
load multiplexers and the derotation NCO's table in the cycle after the
read, which makes this the block's tightest SRAM path.

Detector
--------

The detector keeps one accumulator context for each user of the group and
decides user ``i`` of group ``g`` when sweep position ``112 g + 104 + i``
(symbol 13) has passed, whatever the user's symbols.

Format 1
~~~~~~~~

For each of the user's symbols, with ``zd`` from the lane::

    DMRS:  H[a]  += zd[a]
           Ed    += (sum over a of zd[a].i**2 + zd[a].q**2) >> 8
    UCI:   U[a]  += zd[a]
           D.i   += (sum over a of (zp[a].i * zd[a].i + zp[a].q * zd[a].q)) >> 12
           D.q   += (sum over a of (zp[a].i * zd[a].q - zp[a].q * zd[a].i)) >> 12

where ``zp`` is the derotated sample of the DMRS symbol just before. At the
decision::

    Hs  = (sum over a of H[a].i**2 + H[a].q**2) >> 8
    C.i = (sum over a of (H[a].i * U[a].i + H[a].q * U[a].q)) >> 12
    C.q = (sum over a of (H[a].i * U[a].q - H[a].q * U[a].i)) >> 12
    coherent = 256 * Hs >= COHERENCE_THRESHOLD * Nd * Ed
    S = C if coherent else D
    metric = usat(16, (|S.i| + |S.q|) >> 6)
    dtx = metric < DTX_THRESHOLD

The coherence test compares ``|sum H|**2`` with ``Nd`` times the summed
energy, which is one for a channel that holds still over the DMRS symbols.
The threshold is a fraction in units of 1/256, so no divider is needed.

The decision follows the user's UCI mode. HARQ-ACK uses the constellations of
TS 38.211 section 5.1 (bit 0 maps to +1 on its axis):

.. list-table::
   :header-rows: 1

   * - UCI mode
     - Meaning
     - Decision when not DTX
   * - 0
     - one HARQ-ACK bit (BPSK)
     - ``harq[0] = (S.i + S.q) < 0``
   * - 1
     - two HARQ-ACK bits (QPSK)
     - ``harq[0] = S.i < 0``, ``harq[1] = S.q < 0``
   * - 2
     - SR only
     - ``sr = 1``

With DTX, ``harq`` and ``sr`` are zero. The report's mode bit is 1 for
differential detection.

Format 0
~~~~~~~~

The candidate energies of the user's one or two symbols are added per
candidate, ``Es[mcs] = E0[mcs] + E1[mcs]``. The candidates of each UCI mode
follow 3GPP TS 38.213, "Physical layer procedures for control", section 9.2.3:

.. list-table::
   :header-rows: 1

   * - UCI mode
     - Candidates as ``mcs``: (``harq[0]``, ``harq[1]``, ``sr``)
   * - 0, one HARQ-ACK bit
     - 0: (0, 0, 0), 6: (1, 0, 0)
   * - 1, two HARQ-ACK bits
     - 0: (0, 0, 0), 3: (0, 1, 0), 6: (1, 1, 0), 9: (1, 0, 0)
   * - 2, SR only
     - 0: (0, 0, 1)
   * - 3, one bit and SR
     - 0: (0, 0, 0), 6: (1, 0, 0), 3: (0, 0, 1), 9: (1, 0, 1)
   * - 4, two bits and SR
     - 0, 3, 6, 9 as mode 1 with ``sr = 0``, then 1: (0, 0, 1),
       4: (0, 1, 1), 7: (1, 1, 1), 10: (1, 0, 1)

The candidate with the largest ``Es`` wins. On a tie the smaller ``mcs``
wins. ``metric = usat(16, Es_max >> 12)`` and ``dtx = metric <
DTX_THRESHOLD``. With DTX, ``harq`` and ``sr`` are zero. The mode bit is 0.

Reports
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - User report
     - Slot-end marker
   * - 5:0
     - user
     - 0
   * - 8:6
     - slot tag
     - slot tag
   * - 9
     - 0
     - 1
   * - 10
     - format
     - 0
   * - 11
     - error (incomplete rows)
     - 0
   * - 12
     - DTX
     - 0
   * - 13
     - mode (1 differential)
     - 0
   * - 15:14
     - ``harq[1]``, ``harq[0]``
     - 0
   * - 16
     - SR
     - error reports of the slot, bits 22:16 (0 to 64)
   * - 23:17
     - 0
     -
   * - 39:24
     - metric
     - user reports dropped in the slot, bits 30:24; bits 39:31 are 0
   * - 63:40
     - ``f[27:4]`` after the slot (format 1), else 0
     - RE beats dropped, saturating at 65,535, bits 55:40; bits 63:56 are 0

An error report carries the user, tag, format and the error bit, with every
other field zero. A DTX report keeps its metric, mode and frequency, and only
``harq`` and ``sr`` are zero. The marker's error count, like ``STATUS`` bit 2,
counts every error report the sweep produced, including any that the queue
then dropped. The marker's beat count covers the beats dropped after the
previous slot's last-RE handshake (a last beat that finds no open slot is one
of the dropped beats) up to and including this slot's.

Report path
-----------

The report path holds up to 17 words, a 16-entry queue behind the output
register that drives ``rpt_tdata``. A word pushed in cycle ``c`` can be
handshaken from cycle ``c + 1``. User
reports are pushed one cycle before their handshake cycle above, and the
marker in cycle ``T + 951``. ``occupancy(c)`` is the number of words held at
the start of cycle ``c``, the output register included.

Each last RE accepted while a slot is open reserves an entry for its marker
from the next cycle until the marker is pushed, and ``reserved(c)`` counts
these reservations. A user report pushed in cycle ``c`` is kept only if
``occupancy(c) + reserved(c) <= 15``, and is otherwise dropped and counted.
The marker is always kept. Because the last RE is accepted only while an entry
can be reserved, the marker always has a place, also when back-pressure spans
several slots. A user report kept in the same cycle in which a last RE is
accepted can take the count to 17, which is why the path has one word more
than the 16 that the rule alone would need. Back-pressure never moves the sweep.

Settings taken at sweep start
-----------------------------

The sweep copies the bank's snapshot, complete flags and tag, and the
registers ``COHERENCE_THRESHOLD``, ``DTX_THRESHOLD`` and ``LOOP_GAINS``, in
cycle ``T + 24``. Each stage that uses them takes the new copy only when the
sweep's first position reaches it, so the last group of a slot is decided
with that slot's settings even when the next sweep starts right behind it.

Configuration rules
-------------------

A user is in use from the strobe of a slot whose snapshot enables it until
that slot's marker is pushed. A write that changes fields of a user's entry
other than its enable is accepted only while the entry's enable is 0 and the
user is in use by no slot. A write that leaves the entry with enable 1 must
also hold a valid entry (see the interface document). Other writes are
refused with an error status and change nothing. Enable alone can be changed
at any time and takes effect at the next strobe. Two enabled users on one PRB
are a configuration error, in which the lower index owns the PRB and the
higher user gets error reports.

Resets
------

Each domain has its own reset input, ``rst_core_n`` and ``rst_ring_n``,
active low and asynchronous to the clocks. A reset input is sampled by two
flip-flops on its own clock, for assertion and release alike, and every other
flip-flop of the domain takes the second flop's output as a synchronous reset.
If the input is low at rising edge ``e`` (and high at ``e - 1``), the domain
is in reset from cycle ``e + 1`` on. After the input rises before edge ``r``,
the last reset cycle is ``r`` and the domain runs from cycle ``r + 1``. Every
TREADY output is ANDed with the synchronized reset, so no port accepts a
transfer in a cycle in which the logic behind it is in reset, and no reset
effect reaches a port between clock edges. Every clock gate's enable includes
its domain's reset, so gated flops are clocked into reset.

A core reset alone:

- empties the input slices, closes any open slot and frees both banks,
- stops the sweep, and loses the reports of any slot not yet sent,
- empties the report queue and drops ``rpt_tvalid``,
- sets every register of the register file to its reset value, so every user
  is disabled, and sets every fresh bit,
- leaves the SRAM contents as they are (the fresh bits keep them unused).

While the core is in reset, the ring node answers every request with an
error status. Its response's first byte leaves in the ``clk_ring`` cycle after
the request's last byte, once the ring side has seen the reset (two to three
``clk_ring`` cycles after the core's synchronized reset begins). The first
cycle after the reset ends can carry a slot strobe or an RE beat.

A ring reset alone clears the ring node and the ring side of the bridge, and
drops ``ring_out_valid``. A request whose bridge handshake was in flight may
or may not have taken effect in the core. The core keeps running and its
registers keep their values.

In scan mode (``scan_mode`` high) the synchronizers are bypassed, so the
reset inputs act directly, and every clock gate is held open through its test
enable.

Clocking and test
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_ring``
     - Notes
   * - ``func``
     - 1.0 ns
     - 10 ns, asynchronous
     - 5% OCV, uncertainty 30 ps setup and 8 ps hold (300 ps setup on
       ``clk_ring``)
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` and ``scan_mode`` high

The core has 16 scan chains and the ring domain one, of mux-D scan flops,
stitched by placement. Clock gates sit on each user-table entry, the
despreader's DFT and energy datapath, the lane and detector contexts between
sweeps, and the report queue. The only crossings are the bridge's request and
acknowledge, each through a two-flop synchronizer, the core reset state into
the ring domain, and the two reset inputs. Address and data are held stable
while the request is up, and the core's answer from its acknowledge until
the request falls (see the interface document, Bridge).

Memory enables and clock gates
------------------------------

Every SRAM and every clock gate is enabled only where the block uses it, so
that an idle block draws no SRAM or gated-clock power. The rules below are
stated at the SRAM's chip enable and write enable pins and at the enable
input of each clock gate, cycle by cycle, with ``T`` the last-RE handshake
that starts a sweep. A sweep stops at a core reset, and its windows end there.
While the core is in reset every clock gate is open, since its enable
includes the reset (see Resets). The SRAMs' chip enables are low from the
second reset cycle on. In the first, a sweep that was running still reads
its group's SRAM, and the lane's state SRAMs can still be read or written.

.. list-table::
   :header-rows: 1

   * - Macro or gate
     - Enabled only in
     - Count
   * - Symbol buffer SRAM, read (chip enable high, write enable low)
     - the sweep's read of its group: SRAM ``4 b + (g mod 4)`` of the swept
       bank ``b`` in cycles ``T + 24 + 112 g`` to ``T + 135 + 112 g``, for
       ``g`` = 0 to 7
     - exactly 224 cycles in each of the four SRAMs of the swept bank in each
       sweep that runs to its end, none in the other bank's
   * - Symbol buffer SRAM, write (chip enable and write enable high)
     - an SRAM of the open slot's bank, within 18 cycles after the RE beat
       that ends a used block of that slot (a block of an enabled user that
       the despreader writes; see Buffer words)
     - one cycle for each word of the Buffer words section: one for each
       format 1 block, four for each format 0 block
   * - Frequency and drift SRAMs of the lane (chip enables, both alike)
     - cycles ``T + 25`` to ``T + 951`` of a sweep
     - at most one read (write enable low) and one write for each format 1
       user that is enabled in the slot and complete
   * - Lane and detector context gates
     - cycles ``T + 25`` to ``T + 951`` of a sweep: from the cycle in which
       the sweep hands its first position to the lane until 31 cycles after
       its last position, ``T + 920``
     - open in every cycle of that window
   * - Despreader gates (the DFT's stage, accumulate, hold and output gates,
       and the energy gate)
     - the 18 cycles after an RE beat handshake that finds an open slot
     -
   * - Register file gate of user entry ``u``
     - the cycle in which an accepted ring write to ``USER[u]`` takes effect
     - one cycle for each write that the core makes. A ring write is made at
       most once, also when it meets a core reset (see the interface
       document, Core reset during a ring access)
   * - Report queue gate of entry ``k``
     - a cycle in which a report or marker is stored in entry ``k``, from
       ``T + 25`` to the slot's marker handshake
     - at most one cycle for each word of the slot

Outside these windows and reset, the enables are low: an idle block, a block
that takes only ring accesses to registers other than ``USER[u]``, and a block
whose beats find no open slot keep every SRAM disabled and every gate closed.

Floorplan
---------

The block is a rectangle twice as wide as it is tall, with its long axis west
to east, so that the data flow runs from the RE pins on the west edge through
the buffer and the lane to the report pins on the east edge. The core is sized
from the synthesized area at 53% starting utilization. The frozen RTL
synthesizes to 9,754 um2 of standard cells, and the macros take 5,794 um2,
so the core needs (9,754 + 5,794) / 0.53 = 29,336 um2. At 2:1 this gives
242.2 x 121.2 um, rounded to whole sites and rows (242.24 x 121.23 um, 52.9%
at start). A margin of 2.16 um on each side for the pins makes the die
246.56 x 125.55 um, or 30,956 um2. The outline stays frozen at this size.
The netlist synthesized for the 1.1 GHz grade fills 53.5% of it at the
start, and the flow takes a netlist of up to 55%.

From west to east:

- the input slices and the despreader, in the first 35 um,
- the symbol buffer as four columns of two ``fakeram_256x64`` (16.7 x 42 um),
  bank A's SRAM flush with the north core edge and bank B's with the south
  edge, mirrored so that their pins face east, each column followed by a pin
  channel of about 10 um, from x = 35 to about 142 um,
- the band of rows between the banks (121.2 - 2 x 42 = 37 um less the halos),
  which holds the sweep controller and the user table between the
  despreader's PRB lookup and the lane,
- the lane with the two ``fakeram7_64x28`` beside it, the detector, the report
  path and the output slice at the east edge.

The ring pins and the ring node sit on the north edge just east of the SRAM
block, with the bridge beside them. ``re_tlast`` and ``re_tready`` are
adjacent pins on the west edge, because the one gate between them has only
170 ps (151 ps at the 1.1 GHz grade). Clock, reset and scan pins are on the
south edge. Every pin keeps the place that release 1.0.1 gave it, so both
grades and all three revisions share one footprint. The compact derivative
has a footprint of its own (see Compact derivative). Signals route on M1 to M7, and over the macros on M5 to M7.

Power
-----

ASAP7 rails run on M1 and M2, with straps on M5 and M6 and a top mesh on M8
whose straps are the block's supply pins. The chip is taken to feed that mesh
from M9 straps at a 25 um pitch, and sign-off feeds the grid at their
crossings with the M8 straps. Each macro's M4 supply pins are crossed by M5
straps. Static drop is held to 3% per rail, with 2 mW per ``fakeram_256x64``
and 0.5 mW per ``fakeram7_64x28``. Sign-off adds these figures to the power
that each macro's own view gives at the workload's activity, so the drop is
analysed at about 4.8 mW and 3.3 mW a macro, which is pessimistic (see the
integration notes, Power).

Timing budgets
--------------

The block is closed at the 1.1 GHz grade and signed off at both grades from
the same layout. The budgets of each grade are these:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.1 GHz grade
   * - ``clk_core`` period
     - 1000 ps
     - 909 ps
   * - Core path at SS, for clock-to-output, logic and setup (period less
       30 ps uncertainty and the 5% derate)
     - about 920 ps
     - about 834 ps
   * - SRAM read
     - clock-to-output of 218 ps in the macro's typical-only view, 240 ps
       with the 10% derate that such a view gets. The symbol buffer's read
       data is registered next to the macro. The state SRAMs' read data
       passes the load multiplexers and the derotation NCO's table first
       (see Loop timing)
     - the same
   * - Budget outside the block for the RE and slot inputs and their
       TREADY
     - 400 ps
     - 364 ps
   * - Budget outside the block for the reports and ``rpt_tready``
     - 450 ps
     - 409 ps
   * - RE and slot inputs and their TREADY, inside the block, before
       uncertainty and derate
     - 600 ps (1000 less 400)
     - 545 ps (909 less 364)
   * - Reports and ``rpt_tready``, inside the block, before uncertainty and
       derate
     - 550 ps (1000 less 450)
     - 500 ps (909 less 409)
   * - ``re_tlast`` to ``re_tready`` through an input buffer, one gate and an
       output buffer, before derate
     - 170 ps (1000 less 400 in, 400 out and 30 uncertainty)
     - 151 ps (909 less 364, 364 and 30)
   * - Ring ports
     - 4 ns of the 10 ns ``clk_ring`` period outside the block
     - the same
   * - Crossings and reset inputs, as a maximum delay without clock latency
     - at most 1.0 ns
     - at most 0.909 ns
   * - Scan ports in func mode, outside the block (chain 16's on ``clk_ring``
       too)
     - 400 ps
     - 364 ps
   * - Latency after the last RE
     - 952 cycles of the 960 allowed: start delay 24, sweep 896, and 32
       cycles from the last read to the marker's handshake
     - the same 952 cycles, 865 ns

The 1.1 GHz grade
-----------------

The grade runs ``clk_core`` at 909 ps with the same RTL, so every port, the
register map and the cycle timing of every report are those of the 1.0 GHz
block, and the model and its case files are unchanged. Only periods and
budgets in nanoseconds scale. The port budgets keep their share of the
period, so the grade leaves the chip 36 ps less on the RE and slot ports and
41 ps less on the report ports than the 1.0 GHz block does. Rules that the
interface document gives in ``clk_ring`` periods give more core cycles at the grade (a core reset that
covers a ring access lasts four ``clk_ring`` periods, 45 core cycles at
909 ps).

We planned the grade from the timing of release 1.0.1's layout under the
grade's constraints (run 015). It missed by up to 45.6 ps at SS in 388
endpoints, all in multipliers and adders of the lane, the detector and the
despreader, and met the ports, the SRAM reads and the crossings. The worst
path is a 28-cell multiplier into the detector's products, half of it LVT
full adders, so the miss is about 5% of the period in logic that synthesis
had mapped for 1000 ps. We therefore synthesize and close the same RTL at
909 ps and give the repair the SLVT room, before any register stage is
considered. The resulting layout (run 016) meets 909 ps at every corner, so
no path gets a register stage and the latency stays at 952 of 960 cycles.
A register stage would have cost one cycle of that room on a path outside
the loop, and a stage inside the loop is not possible, since the loop's
eight stages are its recurrence.

The tracking loop keeps its eight stages. Each fits the grade with these
setup margins at SS (run 018, on release 1.1's layout; the layout with spare
cells meets the grade with +31.7 ps, run 020), so none is rebalanced
and each user's update still closes in eight cycles:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers at its end
     - Slack at 909 ps (ps)
   * - 7, NCO table read of the predicted step
     - the loop NCO's first stage
     - +198.9
   * - 0, NCO table output
     - ``loop_cosine``, ``loop_sine``
     - +204.8
   * - 1, rotation products
     - ``loop_product_cosine``, ``loop_product_sine``
     - +31.9
   * - 2, error
     - ``loop_error``
     - +97.2
   * - 3, gains
     - ``loop_prop_q``, ``loop_intg_q``
     - +308.8
   * - 4, drift update and ``prop`` moved on
     - ``drift_ring[5]``, ``loop_sum``, ``loop_prop_next_q``
     - +142.1 (``loop_prop_q`` to ``loop_prop_next_q`` +753.4)
   * - 5, frequency update
     - ``frequency_ring[6]``
     - +139.9
   * - 6, phase update
     - ``phase_ring[7]``
     - +157.6
   * - 7, load of a first symbol
     - ``frequency_ring[0]``, ``drift_ring[0]``, ``phase_ring[0]``
     - +466.9
   * - 7, state SRAM read data into the derotation NCO (an estimate on the
       SRAM's typical-only view)
     - the derotation NCO's first stage
     - +115.2

The register stage of ``prop`` stays, with its whole cycle at 909 ps for
the change order's clamp. The base layout keeps 12 free sites on each side
of every ``loop_prop_q`` and ``loop_prop_next_q`` flop through every
legalization (1,344 sites, 19.6 um2, against the clamp logic's 16.6 um2),
so that the clamp can be placed beside them once placement is frozen. The
clamp logic is synthesized under the 909 ps constraints. Mapped for speed it
would take 256 cells with its flops, over the 250 cells that the change
order may add, so it is mapped for area under those constraints, which its
path meets. The change order made on this layout meets the clamp path with
the margin given in Change order revision.

Change order revision
---------------------

The block is delivered in three revisions. The base revision is built from the
RTL in ``rtl/``. The change order revision adds a clamp on the loop's
proportional term and is made on the base revision's routed database, once
the operator has approved its Doppler-rate profile. Its RTL is the base RTL
with the patch in ``eco/`` applied.

In the change order revision, register 0x0B becomes ``CLAMP_LIMIT``, and
``ID`` reads 0x4C50_0101. The patch sets the revision byte to 0x01 through
the revision wrapper (see Spare cells and the revision byte), and the change
swaps bit 0's tie cell for the spare TIEHI beside it. ``CLAMP_LIMIT`` holds a 10-bit limit ``L`` that a
core reset sets to 0. The loop computes ``prop`` as in Loop above and then
clamps it before the frequency update::

    if L != 0:
        prop = max(-L * 1024, min(L * 1024, prop))

``L = 0`` leaves ``prop`` as it is, so the reset value gives the base
revision's loop. One step of ``L`` is 1024 units of 2**-28 turn a symbol, and
the largest limit (1023) is about 1/256 turn a symbol, so at 15 kHz
subcarrier spacing one loop update can correct the frequency by at most about
55 Hz. The clamp sits between ``loop_prop_q`` and
``loop_prop_next_q``, so it has a whole cycle of its own. Mapped for area
under the 909 ps constraints it takes 209 cells with its flops, and its path
meets the 1.1 GHz grade with +115.6 ps at SS on sign-off's parasitics and
1.0 GHz with +206.6 ps (run 020, on the base with spare cells).

``CLAMP_LIMIT`` follows the rule of Settings taken at sweep start: the sweep
copies it with the other settings in cycle ``T + 24``, and the clamp stage
takes the new copy only when the sweep's first position reaches it. A slot is
therefore clamped as a whole with the limit that the register held at its
sweep start, and a write that lands while a sweep runs takes effect from the
next slot on. Software on the ring cannot see when a sweep runs, and needs no
rule of its own: a ring access takes longer than the 24 cycles between the
last RE and the copy, so a write sent after a slot's last RE applies from the
next slot, and one whose response came before the last RE applies to that
slot. A write sent before the last RE whose response comes after it may apply
to either slot. This holds at both grades, since a ring write takes at least
50 ns against the 24 cycles (24 ns or 21.8 ns).

The change is made on the routed database with the SRAMs, the clock tree and
the placement frozen, except for at most 250 cells added or moved. The change
adds 30 flops: the ten of ``CLAMP_LIMIT``, the sweep's ten-bit copy and the
lane's ten-bit copy for the clamp stage. Each group is clocked from an
existing clock leaf of the registers it sits among (the limit's from a leaf
near the register file that clocks no port register, the sweep copy from the
leaf of the sweep's loop gains, the lane copy from the gated leaf of the
lane's loop gains) and is spliced into the scan chain of that leaf, ahead of
the nearest register on it.

The new flops load three clock leaves, which moves the hold of the other
registers on them. After routing, the change order's stage repairs hold on
those leaves and on every path that the new logic reaches to 12 ps at FF, with
a buffer in front of each data pin that misses it. The 12 ps are the stage's
own margin, set in the stage script on both footprints, and apart from the
footprint's routed margin (9 ps released, 12 ps compact): taken from the
released footprint's file, the repair would stop at 9 ps, and the scan hop
from ``first_stage[8]`` to ``first_stage[9]`` would sign off at 8.993 ps as in
release 1.2. The base's cells keep their places and sizes. In run 022 this
took 10 buffers for 10 of 310 such ends (the worst at 8.7 ps), so the change
adds 219 cells in all.

Spare cells and the revision byte
---------------------------------

The chip's base layers go to mask making before its last metal, so a
functional change after that point must be made in metal alone, from cells
that are already placed. The base revision therefore carries groups of spare
cells spread over the core, and a revision byte that metal can set. Neither
changes the base revision's function, pins or outline.

Each group holds these cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - a new register, on the scan chains and an ungated ``clk_core`` leaf
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - logic
   * - ``INVx1``
     - 2
     - logic, and the select of a mux
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - logic; an ``AOI22`` and an inverter make a 2:1 mux, which the kit lacks
   * - ``BUFx2``
     - 2
     - hold repair of a changed path
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants; the ``TIELO`` also ties the group's spare inputs

That is 16 gates, two flops and two tie cells a group, about what a change of
20 gates draws on from two neighbouring groups. Every input of a spare cell is
tied to its group's ``TIELO`` and every output is left open, except that a
spare flop's ``QN`` drives the scan input of the next flop on its chain. The
spare flops are ``clk_core`` sinks of ungated leaves with ``D`` tied low and
are stitched into the chains like every other flop, so a change that uses one
changes neither the clock tree nor a chain. The ring node's registers are on
``clk_ring``, so each group between the band and the ring pins carries one
more flop (``ring_flop``) on an ungated ``clk_ring`` leaf, on the ring's
chain. Spare cells are named ``spare_gNN_KIND_I`` (group, kind, index).

The groups stand on the tap grid (the tap columns, about 25 um apart, and rows
of the grid 25 um apart), outside the macros' halos. Where the grid's columns
fall inside the buffer SRAMs, each SRAM gets one more group in its pin
channel at half its height. The band between the banks, which holds the
register file, and the area between the band and the ring pins, which holds
the bridge and the ring node, get twice the density (the centre of each grid
square as well). Where a stretch of core is then still more than 20 um from
every group, another group goes at its furthest point. The floorplan places
them by querying the taps, macros, rows and pins, and fixes them before global
placement. Repair, resizing and the tree builder leave them as they are: the
spare gates and tie nets are kept throughout, and the spare flops are let go
only while the chains are stitched and the tree is built. With the RTL as
released this gives 62 groups (28 on the grid, 8 in pin channels, 12 for
density, 14 in gaps), 9 of them with a ``clk_ring`` flop, 1,249 cells and
147.9 um2. With the revision wrapper's 16 tie cells the netlist fills 53.7% of
the frozen core and the spares take it to 54.2%. Every placement site is within
20 um of a group with a free flop.

The low byte of ``ID`` comes from tie cells behind the wrapper
``lander_revision``. Each bit has a ``TIEHIx1`` and a ``TIELOx1`` side by
side, and the wrapper's parameter chooses which of them drives the bit; the
other stays open as that bit's spare. Synthesis keeps all 16 cells and cannot
fold the byte into the read mux, since the tie cells are instances. The base
revision reads 0x4C50_0100. A revision made in metal moves a bit's net from
one tie cell to the other.

Metal revision
--------------

The metal revision adds ``STATUS`` bit 3 and reads ``ID`` 0x4C50_0102. It is
made from the base revision's routed database with its base layers, clock
tree, pins and outline frozen. Its RTL is the base RTL with the patch in
``metal/`` applied, and it does not include the change order.

``STATUS`` bit 3 records that a user report in differential mode was
produced. It is set in each cycle in which the report path receives a user
report whose mode bit (bit 13) is 1, from the same strobe that counts error
reports for bit 2. That strobe comes before the queue's room test, so a
report that the queue drops sets the bit too. Error reports carry mode 0 and
never set it, and neither does a slot-end marker. A DTX report keeps its
mode, so a DTX report in differential mode sets it. Like the other bits it is
sticky and cleared by writing 1, a set in the same cycle as a clear wins, and
a core reset clears it.

The change is synthesized to the spare cells' types alone, from register
outputs (the scan flops give only ``QN``) and the bridge's read data, where
bit 3 of a ``STATUS`` read is zero in the base revision. The read-back term
is gated by the bridge's respond term like every other read, so the read
data stays still while the acknowledge is up and the ring domain samples it.
The new register is a spare flop on an ungated leaf, so its logic gives the
whole next state (hold, set, clear and reset) in every cycle, where the
base's status bits sit behind the register file's clock gate. The set path
runs from the detector's report registers in the east to the bridge, about
75 to 120 um, so it passes several groups and needs a spare buffer only where
one x1 gate would drive more than about 150 um. Each new cell is
then mapped to the nearest free spare of its type, bit 1's net of the
revision byte moves to its ``TIEHI``, and only the changed nets are routed
again. No cell is added, removed, moved or resized, and the fill stays. A
hold miss on a changed path can be repaired only with spare buffers.

The metal revision is judged like the change order: its own sign-off
configuration at each grade, with the locked limits, a ``[frozen]`` table that
keeps the base layers, placement, clock tree, ports, pins and outline, and a
goal that counts cells added, removed, moved and resized at zero. Its final
netlist is proved equal to the patched RTL, and the own scripts (scan shift,
reset, port skew, shift phase and spare cells) run on it as on the others.

The bridge's mend
-----------------

The bridge's core half answers each request once and holds its answer until
the request falls, across a core reset (see the interface document, Core
reset during a ring access). Release 1.4 cleared the acknowledge with the
core reset, and its layouts, which chips may already hold, are kept: each
of the five (the base, change order and metal revision, and the compact
base and change order) is built as in release 1.4 and then mended in metal
on its own routed database by one stage, ``flow/mend.tcl``. The layout's
synthesis takes the RTL of those base layers, which ``flow/base_rtl.patch``
gives back from ``rtl/``; sign-off and the final proofs take ``rtl/``.

The stage makes two changes:

- The acknowledge register's D pin leaves its reset gate, an AND of the
  synchronized request and the core reset, for the gate's request input.
  The gate stays, with no load.
- The error register's next-state gate takes NOT ``armed`` OR the reset in
  place of ``armed``'s ``QN``, made as a NAND2 of the inverted ``QN`` and the
  active-low reset from a free spare inverter and NAND2, the nearest to
  ``armed`` and that gate. The access keeps ``armed``.

No cell is added, removed, moved or resized, the changed nets (seven or
eight, with the spares' tie nets) are routed again, and the revision byte
is unchanged. The change order and the metal revision keep their spare and
cell choices of release 1.4, since they are made before the mend, and the
mend takes the nearest spares that they leave free.

Compact derivative
------------------

The receiver chip carries eight copies of the block, so its area counts eight
times. The compact derivative is a second footprint of the same netlist: the
base revision's RTL and its synthesis for 909 ps, the spare cells and ``ID``
0x4C50_0100, on an outline of the released height and at most 27,860 um2. It
is closed at 909 ps and signed off under the limits of both grades. The
released footprint and its metal revision are unchanged by it. The change
order is built on both footprints (see Change order on the compact
derivative); the metal revision on the released footprint only.

Outline
~~~~~~~

The die keeps the released height of 125.55 um, so the band between the
banks stays 35.76 um high. A 2:1 outline of the same area would leave it
29.28 um and 93 free rows, where the released global route already ends at
its adjusted capacity. The width is then at most 27,860 / 125.55 = 221.90 um:
a core of 4,029 sites by 449 rows (217.57 x 121.23 um) and a die of
221.89 x 125.55 um (27,858 um2) with the released 2.16 um margin, long axis
west to east. The netlist with its spare cells (9,990 um2 of cells, 136 um2 of
spares and 5,794 um2 of macros) fills 60.4% of the core at the start.

Regions
~~~~~~~

The release 1.2 layout, rebuilt in run 021, gives each region's cells and
the rows that placement can use. The pin channels beside the buffer SRAMs are
soft placement blockages (about 2,050 um2) and hold only 172 um2 of cells, so
they are left out.

.. list-table::
   :header-rows: 1

   * - Region (released)
     - Width
     - Placeable rows
     - Cells placed
     - Cells final
     - Fill final
   * - West of the SRAM block
     - 34.99 um
     - 4,066 um2
     - 2,339 um2
     - 2,614 um2
     - 64.3%
   * - Band between the banks
     - 106.81 um
     - 3,392 um2
     - 2,022 um2
     - 2,201 um2
     - 64.9%
   * - East of the SRAM block
     - 100.44 um
     - 11,822 um2
     - 6,962 um2
     - 7,272 um2
     - 61.5%

The band has no room to give. It is already at the released density target
at placement, and its busiest stretch (75% final, x = 57 to 67 um) is where the
released global route ends 4 tracks over. The band also carries the west to
east routes on M2 and M4, which cannot cross the buffer SRAMs. So the band is
held to at most its released density, and the west and east take the extra
fill:

- West: 34.0 um (from 35.0), since its logic sits behind the west pins, whose
  heights are fixed.
- SRAM block: the column pitch falls from 26.72 to 26.37 um. Each
  ``fakeram_256x64`` has 139 signal pins on M4 on its east edge, and a 9.6 um
  channel has about 184 free M5 tracks and 266 M3 tracks, so the pin escape
  allows it. A spare group needs 9.62 um between the halos, and with the
  columns on whole sites the channels come out 9.63 to 9.69 um.
- East: the rest, 78.12 um (from 100.44 um), with the state SRAMs at the
  block's east edge, at the core's middle height, 3 um apart, pins facing east
  to the lane.

A density cap of 65% bounds the band's fill during global placement. The
legalizer reads such a cap as a hard blockage over the fixed taps and spares
beneath it, so it is taken off after global placement. The cap is a bound, not
a target: the band ends well under its released fill (measured below), and
the west and east take more than the table's share.

Placement sees more than the starting fill: the scan swap adds about
1,016 um2 and the halos take 1,875 um2 of rows. The placer reports the least
density that the netlist fits as 0.736 with the band capped (0.584 in the
released footprint, whose target of 0.62 left 3.6 points). The target is
therefore 0.77, which keeps that headroom.

Trials
~~~~~~

Each trial was judged at placement and global route at 909 ps, SS (run 021):

.. list-table::
   :header-rows: 1

   * - Trial
     - Band cap, target
     - Placement
     - Global route
     - Overflow at the end, tightest area
   * - 1
     - none, 0.70
     - +40.6 ps
     - +9.2 ps
     - 6 tracks in the band's west end, 106%
   * - 3
     - 65%, 0.72
     - +37.0 ps
     - +11.2 ps
     - none, 86%
   * - 4
     - 65%, 0.77
     - +39.2 ps
     - +10.0 ps
     - none, 92%
   * - 5
     - 65%, 0.77, scan-enable rebuild mended
     - +45.1 ps
     - +5.2 ps
     - none, 88%

Trial 2 (a cap of 60%) stopped at legalization, which is why the cap is now
taken off before it. Trial 3's sign-off showed 84 spare-flop scan-enable pins
over the slew limit: placement had buffered ``scan_en`` through a pair of
inverters, behind which the scan-enable rebuild did not look, so the spare
flops were left on long nets of their own. The rebuild now follows inverter
pairs. Trial 5 routed with no violation, and at the 1.1 GHz grade it read
+25.2 ps of setup and +11.1 ps of hold at FF in sign-off.

Trial 5 ends with 2,889, 1,645 and 6,766 um2 of cells placed in the west,
band and east, and 3,252, 1,771 and 7,124 um2 final (82.5%, 52.9% and 78.1%
of their rows). So the band does not keep its released density: the floorplan
check reads it at 44% at placement (its rows less the cap's blockage) and the
final layout at 52.9%, against 64.9% released, while the west and east end at
82.5% and 78.1% (released 64.3% and 61.5%). The cost is room for later
changes: a change order in the west or east has about a fifth of the free
rows that the released footprint gives it there, and one in the band more.
The change order on the compact derivative (below) sits in the east and was
judged on that ground.

Pins
~~~~

The west pins keep their heights and order, and the east pins keep theirs
and move with the east edge, so the chip's routes to the west pins are
unchanged and those to the east pins shorten by 24.68 um. The north (ring)
pins and the south (clock, reset and scan) pins keep their order and spacing.
They are placed again from the SRAM block's east edge, which the floorplan
queries from the placed macros. The ring node and the bridge sit just east of
that edge, the ring pins start there as in the released layout, and the south
pins keep their released distance from it (10.1 to 37.5 um), shifted by whole
M5 tracks (2.40 um west). ``re_tlast`` and ``re_tready`` stay adjacent on the
west edge.

Power and spares
~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and strap pitches. The chip's M9 straps,
25 um apart on each rail, are taken at the same offsets from the block's west
edge as in the released footprint (VDD at 6.25 um, VSS at 18.75 um), which
gives nine crossings a row on each rail (ten released). Other offsets would
give some straps eight and were not analysed. The feed points are listed by
the same script from the final DEF. The spare groups follow the released rules
on the new outline, queried as before: 57 groups (23 on the tap grid, 8 in pin
channels, 12 for density, 14 in gaps), 1,149 cells and 136 um2, every site
within 18.0 um of a group with a free flop. Where a narrow channel leaves a
window finer than the gap search's 0.5 um step, the search tries 0.1 um.

Hold
~~~~

The routed repair keeps 12 ps of hold at the fast corner (9 ps in the
released footprint, whose sign-off then reads +9.0 to +10.1 ps, at the
promised +9.0 ps). In trial 5 this took 2,267 hold buffers, against 1,427 in
the released routed repair. The worst hold path is ``re_tready``'s, whose
setup budget leaves no room for more delay.

One flow, two footprints
~~~~~~~~~~~~~~~~~~~~~~~~

The make variable ``FOOTPRINT`` chooses a settings file in
``flow/footprints/`` and a build folder (``build`` for ``released``, the
default, and ``build/compact`` for ``compact``). Every setting that differs
(core sites, the west width, the pin channel, the starting fill, the band
cap, the placement density, the hold margin and the pin reference) is read
from that file, and both footprints run the same stage scripts. Every change
that the derivative needed in a shared script (the band cap, the finer gap
search, the inverter pairs) leaves the released layout as it was: its final
DEF is held to a digest of release 1.2's on every rebuild by ``make
signoff``, and its placed DEF to the released one's in CI, since the metal
revision names the spare cells it uses.

Change order on the compact derivative
--------------------------------------

A chip that takes the compact footprint for its area needs the change order's
clamp as well, so the change order is made a second time, on the compact
derivative's routed database, and signed off at both grades under the
compact's limits. Its function, its patch, ``ID`` 0x4C50_0101 and its bench
are the released change order's. The released base, the released change
order, the metal revision and the compact base come out as in release 1.3,
and the metal revision stays on the released footprint.

One patched copy
~~~~~~~~~~~~~~~~

The patched sources, the clamp's synthesis (mapped for area under the 909 ps
constraints, as released), the splice and the equivalence reference are
made once, in ``build/eco``, and serve both footprints. The change on the
routed database, its own checks, its views and its whole sign-off runs are
made in the footprint's build folder: ``make eco`` in ``build/eco``, ``make
FOOTPRINT=compact eco`` in ``build/compact/eco``. The compact's
configurations (``lander_pucch_compact_eco`` and its 1.1 GHz twin) include
the compact's limits and name the compact's databases, its base DEF for the
frozen checks and its feed points. The metal revision's targets stop with a
message when asked for the compact footprint.

The stage
~~~~~~~~~

The same stage script runs on the compact's routed database: base cells and
spares locked, SRAMs, clock tree and pins frozen; the 30 new flops on
existing ``clk_core`` leaves that clock no port register, spliced into the
nearest chain on their leaf; the new logic next to its loads; the revision
bit's tie cell swapped. Its hold repair keeps the stage's own 12 ps at FF on
the paths it changes (see Change order revision), whatever the footprint's
routed margin. The stage reads that hold with the base's parasitics for the
nets it had them for, so sign-off's extraction of the changed layout decides.
The stage stops if more than 250 cells would be added or moved, hold buffers
included.

Trial first
~~~~~~~~~~~

The east region, where the lane's loop registers sit, ends at 78% of its
rows and the west at 82%, and the new flops join existing scan-enable nets.
The trial is judged as the released change order was in run 022, before any
whole run: sign-off's ``slack``, ``electrical`` and ``frozen`` at the grade,
the goals that those checks measure (``eco_cells`` and ``hold_slack_ns``; the
bench and die-area goals need the whole run), no cell left unplaced, no
routing violation, and the clamp stage (``loop_prop_q`` to
``loop_prop_next_q``) with its slack at both periods on sign-off's
parasitics. ``electrical`` covers the slew and capacitance of the scan-enable
nets that the new flops join, where the compact's trial 3 failed on 84 pins.

The new flops follow their clock leaves, and on this footprint the lane's
loop-gain leaf lies in the band between the banks, about 60 um west of
``loop_prop_q`` and ``loop_prop_next_q``. So 179 of the 209 new cells sit in
the band (72 in the released change order), 29 in the east and one in a pin
channel, each legalized within 6.7 um of where the stage put it. The clamp stage's risk here is
that distance and the clock skew between the two ends, not the east's fill.
In the trial (run 024) it meets 909 ps with +56.7 ps at SS and 1.0 GHz with
+147.7 ps, against +115.6 and +206.6 ps released; the launch clock arrives
43 ps after the capture clock on its worst path. All 30 new flops join
chain 15, the nearest on each of their leaves, which grows from 874 to 904
flops (3.4% more shift cycles than the released change order's longest
chain of 885).

If the change cannot close on the compact base as released, the cause is to
be found in the placement and congestion reports; the compact base may then
change only for that reason, keeping its abstract, and becomes a new compact
release with its own digest and sign-off.

Digests and hold
~~~~~~~~~~~~~~~~

Chips may already hold release 1.3's layouts, and this change edits the make
files that rebuild them. Digests of release 1.3's final DEFs of the released
change order, the metal revision and the compact base are kept beside the
released base's (``eco/released_final.sha256``, ``metal/final.sha256``,
``flow/footprints/compact_final.sha256``), and ``make signoff`` checks each
on every rebuild; CI holds the compact's placed DEF to its digest as it does
the released one's. The compact change order is new and has no earlier
digest.

Sign-off passes any hold slack above zero, while the chip is promised at
least +9.0 ps at FF. Every configuration therefore has a goal on
``hold_slack_ns`` of at least 0.009 ns, as the change orders have on
``eco_cells``.

Targets
~~~~~~~

Setup at SS with slack at both grades; hold at SS and FF, FF at least
+9.0 ps; no base cell moved and the frozen checks; equivalence proved
against the patched RTL; the new flops on existing leaves and chains, with
every chain shifted; port-register skew within 30 ps; shift phase and
capture; reset; spare cells; static drop at most 3% per rail; DRC, LVS and
routing clean; at most 250 cells added or moved. Hand-off views as for the
released change order, and its abstract equal to the compact base's.
