Lander-PUCCH interface
======================

The block has two AXI4-Stream inputs and one AXI4-Stream output on
``clk_core``, an 8-bit register ring on ``clk_ring``, and scan ports. This
document gives what is seen at the ports and registers, fully enough to
verify the block from. The function behind the reports, and the exact cycles
at which they leave, are in the specification (``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz, or 909 ps in the 1.1 GHz grade
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``re_tdata``
     - in
     - 64
     - ``clk_core``
     - west
     - 15:0 antenna 0 I, 31:16 antenna 0 Q, 47:32 antenna 1 I, 63:48
       antenna 1 Q
   * - ``re_tuser``
     - in
     - 13
     - ``clk_core``
     - west
     - 8:0 PRB (0 to 274), 12:9 symbol (0 to 13)
   * - ``re_tvalid``, ``re_tlast``
     - in
     - 1
     - ``clk_core``
     - west
     - RE beat valid, last RE of the slot
   * - ``re_tready``
     - out
     - 1
     - ``clk_core``
     - west
     - RE beat accepted
   * - ``slot_tdata``
     - in
     - 64
     - ``clk_core``
     - west
     - 55:0 cyclic-shift offsets (symbol ``l`` in bits ``4l+3:4l``, 0 to 11),
       60:56 group ``u`` (0 to 29), 63:61 slot tag
   * - ``slot_tvalid``
     - in
     - 1
     - ``clk_core``
     - west
     - slot strobe valid
   * - ``slot_tready``
     - out
     - 1
     - ``clk_core``
     - west
     - slot strobe accepted
   * - ``rpt_tdata``
     - out
     - 64
     - ``clk_core``
     - east
     - report word
   * - ``rpt_tvalid``, ``rpt_tlast``
     - out
     - 1
     - ``clk_core``
     - east
     - report valid, slot-end marker
   * - ``rpt_tready``
     - in
     - 1
     - ``clk_core``
     - east
     - report accepted
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``clk_ring``
     - north
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``clk_ring``
     - north
     - ring bytes to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     -
     - south
     - chains 0 to 15 in the core domain, chain 16 in the ring domain

Inputs are sampled at the rising edge of their clock. Outputs change only
after a rising edge of their clock. With ``scan_mode`` low, ``scan_en`` and
``scan_in`` are ignored and ``scan_out`` is undefined.

Stream rules
------------

The three streams follow AXI4-Stream. Once TVALID is high it stays high, with
TDATA, TUSER and TLAST held, until the handshake. Every TREADY is low in every
cycle in which its domain is in reset.

Slot stream
~~~~~~~~~~~

One handshake opens a slot. ``slot_tready`` is low while a slot is open, and
until the bank that the next slot takes has been swept (see Slot timing in the
specification). Upstream raises ``slot_tvalid`` for a slot only after the
previous slot's ``re_tlast`` beat has been handshaken.

RE stream
~~~~~~~~~

Beats come in symbol order, twelve consecutive beats per PRB and symbol
(subcarriers 0 to 11), with PRB order free within a symbol. ``re_tready`` is
high in every running cycle, except that a beat with ``re_tlast`` high waits
while the previous sweep is still reading or the report queue has no entry to
reserve. The block never refuses any other beat, so upstream is never held
up outside the last beat, also after a core reset in mid-slot.

Report stream
~~~~~~~~~~~~~

``rpt_tvalid`` rises for each report at the cycle given in the specification,
and each slot ends with one marker word with ``rpt_tlast`` high. Back-pressure
on ``rpt_tready`` delays reports in the 16-word queue, and a user report that
finds the queue full is dropped and counted. The marker is never dropped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two enabled users on one PRB
     - The lower user index owns the PRB. The higher user's rows stay
       incomplete, so it gets an error report in every slot.
   * - Ring write to a user in use
     - Refused with an error status, unless it changes only the enable.
       Enable changes take effect at the next slot strobe.
   * - Ring access while the core is in reset
     - Answered with an error status, read data zero, and no effect. Its
       response's first byte leaves in the ``clk_ring`` cycle after the
       request's last byte, once the ring side has seen the reset (two to
       three ``clk_ring`` cycles after the core's synchronized reset begins).
   * - Core reset while a ring access is in the bridge, from the request's
       last byte until its response, at any offset from the core's
       acknowledge
     - The access gets exactly one response and is made at most once: before
       the reset, or after it only if its request reaches the core after the
       reset has ended. A write made before the reset is cleared by it. A response without error means the access was
       made: a read returns the register's value before the reset, or its
       reset value if it was made after the reset. A response with an error
       status carries read data zero. Its write is not in effect, unless the
       request reached the core after the reset had ended: the core then
       makes the write while the ring side, which sees the reset later,
       still answers with an error. When ``rst_core_n`` stays low for at least
       four ``clk_ring`` periods (40 ``clk_core`` cycles at 1.0 GHz, 45 at the
       1.1 GHz grade), the ring side always sees the reset before the core
       leaves it (see Core reset during a ring access). The response then carries the access's own
       result only if the core acknowledged it before the reset reached the
       ring side, and an error otherwise. The next request after the
       response is served normally, so software repeats an access that got
       an error.
   * - RE beat while no slot is open
     - Accepted, dropped and counted.
   * - ``re_tlast`` beat while the sweep is busy or no queue entry can be
       reserved
     - ``re_tready`` stays low for that beat until both are free.
   * - Full report queue
     - User reports are dropped and counted per slot and in ``REPORT_DROPS``.
       The marker takes its reserved entry.
   * - Slot strobe while a slot is open
     - ``slot_tready`` stays low until the slot's ``re_tlast`` handshake and
       the target bank is free.
   * - Slot strobe and first RE beat in one cycle
     - The beat belongs to the new slot.
   * - Two lanes on one state SRAM
     - Does not arise, because the block has one lane.
   * - Ring packet arriving while the node sends its response
     - Not allowed (one outstanding request on the ring). The incoming bytes
       are discarded.

Register ring
-------------

Packets
~~~~~~~

Every packet is six bytes, each carried in a ``clk_ring`` cycle with its valid
high. Valid may drop between any two bytes. A node counts valid bytes from its
reset, so byte 0 of each packet is the header.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - header: 2:0 hop count, 3 write, 4 = 0, 7:5 = 0
     - header: 2:0 = 0, 3 write, 4 = 1, 5 error, 7:6 = 0
   * - 1
     - register address
     - register address
   * - 2 to 5
     - write data, least significant byte first (zero for a read)
     - read data, least significant byte first (zero for a write or an
       error)

A node forwards a request whose hop count is not zero with the count reduced
by one, and forwards responses unchanged, each byte one ``clk_ring`` cycle
after it arrives. It takes a request whose hop count is zero and forwards
none of its bytes. Since each node decrements the count, the eight copies on
one ring need no strap: the controller sends a request for the ``k``-th node
after it with hop count ``k``. Once the access has been made in the core, the
node sends its response as six consecutive bytes. The controller keeps one
request outstanding on the whole ring. It waits for the response before it
sends the next packet.

Bridge
~~~~~~

The node passes a request to the core through a four-phase handshake, with
two-flop synchronizers on request and acknowledge, and address, data and
direction held while the request is up. In the first cycle in which the core
sees the request, it makes the access and loads the read data and status,
which then stay still from its acknowledge until the request falls. The
acknowledge follows the synchronized request and falls after it. The node
takes the result once it sees the acknowledge, and sends its response after
the acknowledge has fallen again. Without a reset, the response's first byte
leaves at most 8 ``clk_ring`` cycles after the request's last byte.

Core reset during a ring access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither the core's request synchronizer nor its acknowledge is reset, so a
core reset never makes the core answer a request twice, and an answer given
before the reset stays as the Bridge section describes while the ring side
takes it. A request that the core answers during the reset, or after it
before the request has fallen, gets an error and is not made, so it can't be
served again with the ring node's data register already holding the
response. In the reset's first cycle the core may still make the access, but
the reset clears every register that it could write. The ring side learns of
a core reset through a two-flop synchronizer on ``clk_ring``. At the edge
after the synchronizer shows the reset, it drops a request that the core has
not acknowledged and answers with an error.

For the ring side to see the reset before the core leaves it, the pulse must
outlast the ring side's reaction. With the core's internal reset rising at
``t``, the ring side drops the request by ``t + d1 + 3 Tr``. One ring period
is lost to phase, two go to the synchronizer and the drop comes at the third
edge. The low request then reaches the core by ``d2`` later and passes its
synchronizer in two core cycles. Here ``Tr`` and ``Tc`` are the ``clk_ring``
and ``clk_core`` periods, and ``d1`` and ``d2`` are the two crossing bounds
of one core period each in the constraints (1 ns at 1.0 GHz, 0.909 ns at the
1.1 GHz grade). A pulse of length ``P`` on ``rst_core_n``
holds the internal reset for at least ``P - Tc``, since the pin is sampled on
``clk_core``. The core therefore finds the request low when it leaves reset
if ``P > 3 Tr + d1 + d2 + 3 Tc``. We require ``P`` of at least ``4 Tr``,
which leaves ``Tr - d1 - d2 - 3 Tc``, 5 ns at 1.0 GHz and 5.45 ns at the
grade (the bound is then 34.5 ns):

.. list-table::
   :header-rows: 1

   * - ``clk_core`` period
     - Shortest long pulse
   * - 1.0 ns (1.0 GHz)
     - 40 cycles
   * - 0.909 ns (1.1 GHz)
     - 45 cycles (44 cycles are 39.996 ns)

A pulse of 30 cycles, which is three ring periods at 1.0 GHz, is not enough
at 0.909 ns. A reset rising 0.3 ns after a ``clk_ring`` edge and held 30
cycles is seen by the ring side at 20 ns, which drops the request at 30 ns,
while the core leaves reset at 27.6 ns and still sees the request high at
28.5 ns.

Register map
------------

Addresses are 8 bits and registers 32 bits. Bits that the table does not name
read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x4C50_0100
     - block identity and revision; bits 7:0 are the revision (0x00 base,
       0x01 change order, 0x02 metal revision)
   * - 0x01
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - 0 a user report was dropped, 1 an RE beat was dropped, 2 an error
       report was issued, 3 a user report in differential mode was produced
       (metal revision; 0 in the others)
   * - 0x02
     - ``REPORT_DROPS``
     - read, write clears
     - 0
     - 15:0 user reports dropped, saturating; a drop in the cycle of the
       clearing write is counted
   * - 0x03
     - ``BEAT_DROPS``
     - read, write clears
     - 0
     - 15:0 RE beats dropped, saturating; a drop in the cycle of the clearing
       write is counted
   * - 0x04
     - ``SLOT_COUNT``
     - read
     - 0
     - 15:0 slots closed, wrapping
   * - 0x08
     - ``COHERENCE_THRESHOLD``
     - read, write
     - 128
     - 7:0 coherence fraction in units of 1/256
   * - 0x09
     - ``DTX_THRESHOLD``
     - read, write
     - 64
     - 15:0 least metric of a detected user
   * - 0x0A
     - ``LOOP_GAINS``
     - read, write
     - 0x52
     - 3:0 ``kp``, 7:4 ``ki`` (right shifts of the loop's error)
   * - 0x0B
     - reserved (``CLAMP_LIMIT`` in the change order revision)
     - read, write
     - 0
     - reads as zero, writes are accepted and have no effect. In the change
       order revision, 9:0 is the limit ``L`` of the loop's proportional term
       (see the specification's Change order revision section), copied at
       sweep start like ``LOOP_GAINS``, and ``ID`` reads 0x4C50_0101.
   * - 0x40 + u
     - ``USER[u]``, u = 0 to 63
     - read, write
     - 0
     - the user entry below

A read of an address not in the table returns zero with an error status. A
write to such an address, or to ``ID`` or ``SLOT_COUNT``, returns an error
status and has no effect. ``SLOT_COUNT`` counts last-RE handshakes of open
slots.

A user report sets ``STATUS`` bit 2 if it is an error report, kept or dropped,
and in the metal revision bit 3 if its mode bit is 1; a dropped one is counted
in ``REPORT_DROPS`` and sets bit 0. A read shows each from the cycle after the
report's push.
Dropped RE beats are counted in ``BEAT_DROPS`` and set bit 1 from the second
cycle after the handshake of the beat that ends their block (the beat itself
when no slot is open, the last beat for a partial block).

User entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 0
     - enable
     - 0 or 1
   * - 1
     - format
     - 0 or 1
   * - 10:2
     - PRB
     - 0 to 274
   * - 14:11
     - initial cyclic shift ``m0``
     - 0 to 11
   * - 18:15
     - first symbol
     - 0 to 13
   * - 22:19
     - symbol count
     - format 0: 1 or 2, format 1: 4 to 14
   * - 25:23
     - cover index ``occ``
     - format 1: below ``floor(count / 2)``, format 0: ignored
   * - 28:26
     - UCI mode
     - format 0: 0 to 4, format 1: 0 to 2

An entry is valid when every field lies in its range and
``first + count <= 14``. A write is refused with an error status when

- it changes any field other than enable while the entry's enable is 1 or the
  user is in use by a slot (from the strobe of a slot that enables it until
  that slot's marker is pushed), or
- it leaves enable at 1 with an entry that is not valid.

A write equal to the entry is always accepted. An accepted write that changes
a field other than enable sets the user's fresh bit, so the user's next slot
starts its loop at zero frequency and drift.
