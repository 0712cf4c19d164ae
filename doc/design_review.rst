Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it, and a second set of cases came from a later
reading of the plan and the requirements. Each fault below was shown by a
failing case. The plan and the specification were fixed as the table says,
and the last column names the test or run that covers the fault. The plan of
the spare cells and the metal revision (rows M1 to M5, from its first
reading, and S1 to S5) was reviewed the same way before its RTL and flow
changes landed, with cases on the metal change's paths at 909 ps, the change
order remade on the new base, a core reset and an ``ID`` read in each
revision, scan shift through chains that hold spare flops, and a dropped
differential report.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Short slots back to back at one lane. The next slot's last RE is taken
       into a registered slice at once and waits there for the sweep, so its
       marker leaves about 1,700 cycles after the last-RE handshake and the
       slots differ.
     - high
     - ``re_tready`` is the slice's registered ready AND (NOT ``re_tlast`` OR
       a registered sweep-free flag), one gate between adjacent pins.
     - ``back_to_back`` run (spacing and offsets of every slot), the func
       timing of the ``re_tlast`` to ``re_tready`` path
   * - R2
     - A 14-symbol user at cover index 1 and no frequency offset. The DMRS
       cover steps 2 pi/7 between DMRS symbols, the loop settles at pi/7 per
       symbol and the channel estimate sums to about zero. A cover of +1, -1
       inverts the loop.
     - high
     - The cover is removed at the lane's input, ahead of the loop, in the RTL
       and the model alike.
     - ``cover`` run over every cover index and symbol count, model tests
       against the floating-point detector
   * - R3
     - A user enabled 800 cycles into a slot is swept and reported from an
       older slot's rows. Also after an early ``re_tlast``, for the higher
       user on a shared PRB, and for a symbol of 14 or 15 in ``re_tuser``.
     - high
     - Per-bank enable snapshot taken at the strobe, per-user complete flags,
       error report and unchanged loop state for an incomplete user, blocks
       outside a user's symbols or with out-of-range fields dropped, entries
       past symbol 13 refused.
     - ``mid_slot`` run, gate simulation from random starts
   * - R4
     - A core reset in mid-slot while upstream presents a beat. No slot is
       open afterwards, ``re_tready`` stays low and upstream can neither
       withdraw nor complete the beat.
     - high
     - Beats while no slot is open are accepted, dropped and counted. A beat
       belongs to the slot whose strobe was handshaken in the same or an
       earlier cycle.
     - ``core_reset`` run, with an access in the first cycle after the reset
   * - R5
     - A user-table entry whose clock gate opens only on a write never sees a
       synchronous reset, so from an all-ones start every enable stays set. A
       reset in mid-cycle leaves TREADY high at the next edge.
     - high
     - Every clock gate's enable includes its domain's reset. Every TREADY is
       ANDed with the synchronized reset.
     - four-state simulation from X, gate simulation from all ones, reset runs
       with a handshake offered in the reset cycle
   * - R6
     - The change order's symmetric clamp needs 230 to 250 ps at the slow
       corner against 150 ps reserved, and a cone copied into the frequency
       register drags in its 28-bit adder.
     - high
     - The proportional term has a register stage of its own, joined to the
       next register by a wire, so the clamp gets a whole cycle and a cone of
       its own.
     - the timing report of that stage, the change order's own sign-off and
       cell count
   * - R7
     - With the SRAM block at x = 55 to 160 um the east strip holds the lane,
       detector, report path, register file and ring node at 69% before scan
       and repair, against 34% in the west.
     - medium
     - The SRAM block moves to about x = 35 to 142 um, with the sweep
       controller and user table in the band between the banks.
     - the first placement's density map and the floorplan check
   * - R8
     - Disabling users 8 to 63 moves a slot's last report from position 895
       to 111, so the offset of the last report differs between slots.
     - medium
     - A slot-end marker at a fixed position after the sweep carries
       ``rpt_tlast``.
     - ``markers`` run over different user sets and an empty slot
   * - R9
     - With ``rpt_tready`` low for 1,000 cycles the queue keeps users 0 to 15
       and drops user 63, whose report carried ``rpt_tlast``.
     - medium
     - The marker has its own reserved entry (see S5).
     - ``backpressure`` run
   * - R10
     - Two lanes in lockstep finish two users in one cycle, so each
       single-port state SRAM gets 16 writes in 8 cycles.
     - medium
     - Lane 1 would run eight cycles behind lane 0. The block is built with
       one lane, so the case does not arise.
     - none needed at one lane
   * - S1
     - After a core reset in mid-slot, the next slot's strobe, already
       waiting, is taken while the old slot's beats still arrive, so every
       later slot is despread with the following slot's settings.
     - high
     - Interface rule: upstream raises ``slot_tvalid`` only after the previous
       slot's ``re_tlast`` has been handshaken. The rest of the old slot then
       finds no open slot and is dropped.
     - ``core_reset`` run
   * - S2
     - Clearing a user's enable during an open slot set its fresh bit at
       once, so the slot, still swept, started the user at zero frequency.
     - medium
     - The fresh bit is set only by reset and by accepted writes that change
       a field other than enable.
     - ``tracking`` run
   * - S3
     - ``rst_core_n`` falls 100 ps before an edge. An asynchronously asserted
       reset pulls TREADY low inside upstream's setup window and clears
       output registers at different times.
     - high
     - Assertion is synchronized as well as release, through two flops, and
       TREADY is gated by that registered reset, so every reset effect at the
       ports is timed from ``clk_core``.
     - bench assertion that port outputs change only at clock edges, the
       reset runs
   * - S4
     - Back-to-back sweeps. The next sweep's settings copy lands while the
       previous slot's last group is still being decided, and the next strobe
       overwrites the bank's snapshot while the bank is still being read.
     - medium
     - Snapshot, complete flags, tag, thresholds and gains are copied at
       sweep start and each stage switches to a new copy with the sweep's
       first position. A bank takes a new slot only 920 cycles after its last
       RE.
     - ``back_to_back`` run with a threshold changed between slots
   * - S5
     - ``rpt_tready`` low across two slots. The second marker finds the queue
       full and is lost or overwrites an entry.
     - medium
     - Each accepted last RE reserves a queue entry for its marker, user
       reports stay out of reserved entries, and the last RE waits while no
       entry can be reserved.
     - ``backpressure`` run with a hold over two slots
   * - S6
     - A node's response meets a packet being forwarded on the same 8-bit
       output, since the ring has no ready and the controller may pipeline
       requests.
     - medium
     - Rule: one outstanding request on the whole ring. A node discards
       bytes that arrive while it sends its response.
     - ``ring`` run, with packets that arrive while the node sends its
       response (``RINGOVER``)

Later findings
--------------

Three more faults came from a reading and from the benches of the delivered
revisions. The change
to the change order was given to a reader with no part in it before it was
accepted, who tried core resets between the copy and the lane's latch,
writes landing at ``T + 22`` to ``T + 33`` and late in a sweep, and slots at
the tightest pacing, in a directed simulation with broken copies of the RTL
as controls, and found no failure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Change order revision. ``CLAMP_LIMIT`` was read by the lane directly,
       so a write landing during a sweep clamped the users after it and not
       those before. Software on the ring cannot see when a sweep runs, since
       it starts at the slot's last RE, so it could not keep the rule of
       writing between slots.
     - medium
     - ``CLAMP_LIMIT`` is copied with the other settings at sweep start, and
       the lane takes the copy with the loop gains, one stage ahead of the
       clamp, so a slot is clamped as a whole and a write applies from the
       next slot.
     - ``tracking`` run of the change order, with a write sent right after a
       last RE and users in groups 0 and 7 of both slots (fails on the
       direct read), model tests of the timing mutants, equivalence of the
       changed layout with the patched RTL
   * - C2
     - The symbol buffer's assertion that the sweep never reads the bank
       being written was not guarded by reset, so an RTL simulation from
       random register values could fire it before reset acts.
     - low
     - The assertion is checked only once the core has been in reset and
       while it is not in reset. The synthesized netlist is unchanged.
     - the assertion fires on a copy of the RTL whose sweep reads the other
       bank, and all twelve runs pass without it
   * - C3
     - Register bridge. After a core reset shorter than the ring side's
       reaction, the core's request synchronizer started again from zero and
       the core was armed at once, so it could take the ring's old request
       for two more cycles after the ring side had dropped it. The ring node
       had by then loaded its data register with the response, so a write
       was made again with zero (``DTX_THRESHOLD`` read back zero, neither
       its reset value nor the written value).
     - medium
     - The core's request synchronizer runs through a core reset, so a
       request still up when the core leaves reset keeps the bridge unarmed
       until it falls and is answered with an error. An access is made at
       most once, and after the reset only if its request reached the core
       after the reset had ended.
     - ``core_reset`` run, with short pulses at every delay across a write
       (fails on the earlier RTL at 1.0 ns and at 0.909 ns), equivalence of
       both final netlists with their RTL

The 1.1 GHz grade
-----------------

The plan for the 1.1 GHz grade (see the specification, The 1.1 GHz grade)
was read by a reviewer with no part in it, with the requirements and the
specification, who worked a DMRS update in the loop's last stage, a fresh
user, the change order's clamp, a core reset in mid-sweep and back-to-back
slots at the latency bound through it at 909 ps. The cycle behaviour held in
every case. These faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The change order's clamp mapped for speed at 909 ps takes 256 cells
       with its 30 flops (184 ps), over the 250 cells that the change order
       may add before any repair. Mapped for area under the same 909 ps
       constraints it takes 212 cells and 602 ps, which the 909 ps cycle
       holds.
     - high
     - The clamp is synthesized under the 909 ps constraints with the area
       goal, and its path is judged on the layout at the grade, where it
       meets with the margin that run 016 gives. The plan states the figures
       from the layout instead of a hand estimate.
     - runs 016 and 018 (change order on the grade's layout, clamp path
       +104.8 ps at SS at 909 ps in run 018), sign-off's ``eco_cells`` goal
       of both change-order configurations
   * - G2
     - The free sites kept beside the 56 ``prop`` flops (8 a side, 896 sites
       or 13.1 um2) were fewer than the clamp's 182 logic cells take
       (16.6 um2), so the reservation did not make room for the clamp, and
       the plan cited a margin that Change order revision did not give.
     - medium
     - 12 sites a side (1,344 sites, 19.6 um2), and the clamp's margin at
       909 ps is given in Change order revision.
     - runs 016 and 018, in which the new cells are legalized within 5.4
       and 5.9 um of their start
   * - G3
     - A user's first symbol. The state SRAMs' read data is not registered:
       it passes the fresh and load multiplexers and the derotation NCO's
       table in the cycle after the read, the block's tightest SRAM path,
       while the budget table said that SRAM read data is registered next to
       the macro, Loop timing said that the next group's state is read while
       the current group runs, and the loop table left out stage 7's own
       table read.
     - medium
     - The budget row, Loop timing and the loop table now state this path
       and stage 7's table read, with their slack at 909 ps as estimates on
       the SRAM's typical-only view.
     - runs 016 and 018 (these paths at SS), ``tracking`` run (first symbols of
       fresh and carried users)
   * - G4
     - The grade scales the port budgets with the period, so the chip gets
       36 ps less on the RE and slot ports and 41 ps less on the report
       ports, and ``re_tlast`` to ``re_tready`` would miss by 14.5 ps at SS
       with 400 ps kept on each side. The integration notes gave the
       1.0 GHz budgets alone.
     - medium
     - The specification and the integration notes give each grade's
       budgets, crossing bound and long core reset, and say that the grade
       takes these picoseconds from the chip's side.
     - the grade's sign-off (``sdc`` and ``slack`` under the grade's
       limits)
   * - G5
     - A core reset near a ring access at 909 ps. The interface's derivation
       named crossing bounds of 1 ns, which are 0.909 ns at the grade.
     - low
     - Both grades are named; the bound is 34.5 ns against 40 ns at the
       grade.
     - ``core_reset`` run at ``+period_ns=0.909`` (the grade's bench)
   * - G6
     - A core reset in mid-sweep. In the first reset cycle the lane's state
       SRAMs can still be read or written, which the memory-enable rules
       did not say.
     - low
     - Stated in Memory enables and clock gates.
     - ``core_reset`` run (the bench's enable checks allow it)
   * - G7
     - A ``CLAMP_LIMIT`` write sent before a slot's last RE whose response
       comes after it may apply to either slot, which Change order revision
       did not say.
     - low
     - Stated there, for both grades.
     - ``tracking`` run of the change order
   * - G8
     - The budget table's rows inside the block left out the uncertainty
       that other rows subtract, and the scan ports of chain 16, on
       ``clk_ring``, were scaled with the core's ports.
     - low
     - The rows say what they include, and the scan port budget is a row
       of its own (364 ps for every chain at the grade).
     - the grade's ``sdc`` check

   * - M1
     - The metal change of ``STATUS`` bit 3 takes about 20 gates from
       register outputs, more than one group of the first plan held, and
       the groups nearest the bridge had no ``clk_core`` flop.
     - high
     - Groups of 16 gates and two flops, twice the density by the register
       file, the bridge and the ring node, and a trial of the change on the
       base before it was taken as final.
     - run 019 (the trial: 24 cells on spares within 17 um of their wanted
       places, paths at 909 ps), ``make spares``
   * - M2
     - The change order's patch replaced the ``Identity`` line and its clamp
       logic ORed ID bit 0 into the read data, so on the new base the patch
       would not apply, or equivalence would fail at the read data.
     - high
     - The patch sets revision 0x01 through the wrapper, the clamp logic
       leaves bit 0 alone, and the change swaps bit 0's tie cell.
     - ``ring`` run of the change order (ID 0x4C50_0101), its equivalence
       proof (run 019)
   * - M3
     - A differential report that the queue drops: "produced" and "as bit
       2" disagreed on whether it sets bit 3.
     - medium
     - Bit 3 is set from the strobe before the room test, so a dropped
       report sets it.
     - ``backpressure`` run of the metal revision (a dropped differential
       report, bit 3 read as set)
   * - M4
     - The kit has no 2:1 mux, which the first group list named.
     - low
     - A select is an ``AOI22`` and an inverter.
     - ``make spares`` (the group's cell types)
   * - M5
     - The tap grid's columns fall inside the buffer SRAMs, leaving their pin
       channels without spares (a cell at (85.6, 10) um was 43 um from a
       group).
     - medium
     - A group in each SRAM's pin channel at half its height, and groups in
       the gaps that remain.
     - ``make spares`` (every one of 1,478,714 sites within 20 um of a
       group with a free flop; worst 17.7 um)
   * - S1
     - An ``ID`` read of the metal revision. The tie cells' Liberty functions
       are constants, so if synthesis or a repair had folded the byte, moving
       bit 1's net would change nothing, and the plan named no proof or
       sign-off of the metal revision.
     - high
     - The metal revision has sign-off configurations at both grades with a
       ``[frozen]`` table and a goal of zero changed cells, an equivalence
       proof against the patched RTL, and its bench reads the ID.
     - ``lander_pucch_metal`` and ``lander_pucch_metal_1100`` (run 020),
       ``make metal-equiv``, ``ring`` run of the metal revision
   * - S2
     - The plan called the block's revisions "both" in the floorplan section
       while it delivers three.
     - low
     - The floorplan section names three revisions.
     - (text)
   * - S3
     - A metal fix in the ring node that needs a state bit. Every spare flop
       was on ``clk_core``, so the nearest free flop would make a new
       crossing.
     - low
     - Each group between the band and the ring pins carries a ``clk_ring``
       flop on the ring's chain (nine in all).
     - ``make spares`` (each ``ring_flop`` on an ungated ``clk_ring``
       leaf and a chain)
   * - S4
     - A ``STATUS`` read while a differential report sets bit 3. An
       ungated read-back term would change the read data while the
       acknowledge is up and the ring domain samples it.
     - low
     - The plan states that the read-back is gated by the respond term, as
       the metal logic does.
     - metal revision's ``ring`` run (timed reads beside the set), its
       ``crossings`` check (run 020)
   * - S5
     - The change order's margin and cell count were those of release 1.1's
       layout, which the spares replace.
     - low
     - Measured again on the base with spares.
     - run 019

The compact derivative
----------------------

The plan of the compact derivative (see the specification, Compact
derivative) was first reviewed with rows D1 to D5. Its section was then read
with the requirements, before the flow changed, by a reader with no part in
it, who worked the band and channel routing against the released congestion
report, the east region's fill, the latency and state-SRAM paths, the port
paths and ``re_tlast`` to ``re_tready`` at the new pins, hold at FF, IR drop
with fewer crossings, spare reach near the moved columns and a rebuild of the
released layout. Rows C1 to C7 are the faults that those cases showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Global placement at 62% starting fill. The scan swap adds about
       1,016 um2 and the halos take 1,875 um2 of rows, so placement would run
       at the released density target with no room.
     - medium
     - The target is set from the placer's own least feasible density (0.736
       with the band capped, against 0.584 released) to keep the released
       3.6 points (0.77).
     - run 021 (trials 1 to 5)
   * - D2
     - A 2:1 outline of 10% less area takes the band to 29.28 um and 93 free
       rows, where the released global route already ends over its adjusted
       capacity.
     - high
     - The derivative keeps the released height and band.
     - run 021, the outline in both configurations
   * - D3
     - The pin stage replays 271 released places (87 fall outside a narrower
       die), the settings fix the sites and rows, every stamp hashes them, and
       both layouts would write one build folder.
     - high
     - ``FOOTPRINT`` selects a settings file and a build folder; east, north
       and south pins are moved from the release places by rule.
     - ``make FOOTPRINT=compact place``, ``make layout-digest``,
       ``make place-digest`` (run 021)
   * - D4
     - The routed hold margin of 9 ps equals the +9.0 ps promised at FF, so
       results land at or just under it (change order +8.3, +9.0 and
       +8.993 ps in runs 017, 018 and 020).
     - medium
     - The derivative's routed repair keeps 12 ps; the change order's stage
       repairs hold on the paths it changes to the same margin.
     - runs 022 and 023
   * - D5
     - With the netlist frozen, placed slack predicts sign-off within about
       1 ps, so a placement within 5% of the period can miss sign-off by
       30 ps.
     - medium
     - Each trial is judged at placement and global route before routing,
       at 0 ps or better at 909 ps.
     - run 021 (trial 5: +45.1 ps placed, +25.2 ps at sign-off)
   * - C1
     - The band's routing. The plan counted the pin channels (soft blockages)
       as free rows and sent about 1,300 um2 of the east's logic into the
       band, which is already at the released target; its busiest stretch
       would reach about 155% of what routing can fill.
     - high
     - The band keeps its released density by a 65% cap during global
       placement, and the west and east take the extra fill.
     - run 021 (trial 1: 6 tracks over at the band's west end; trials 3 to 5:
       none)
   * - C2
     - The east region's fill. At 0.70 the band could take only about
       320 um2 more, and the stated headroom rested on the channels' rows.
     - high
     - Region table on placeable rows; the derivative judged by trial
       placements and global routes before routing.
     - run 021
   * - C3
     - Lane logic moved into the band's east end sits on the state SRAMs'
       pinless side, on paths with about 23 ps at 909 ps.
     - medium
     - With the band capped, the lane stays east of the state SRAMs; the
       worst setup at placement and sign-off is checked on every trial.
     - run 021 (trial 5 +45.1 ps placed), run 022
   * - C4
     - Hold at 12 ps. The released 9 ps repair already stopped at 7.8 ps on
       ``re_tready``, about 200 endpoints lie under 12 ps, and the change
       order was said to repair to 12 ps while built on the released
       footprint.
     - medium
     - The specification gives the buffers this costs (2,267 against
       1,427) and names ``re_tready`` as the limit; the change order
       repairs only the paths it changes, within its 250-cell goal.
     - runs 022 and 023
   * - C5
     - Static drop with nine crossings a row instead of ten and 11% more
       power density, and eight crossings for other M9 offsets, with no
       figure given.
     - medium
     - The chip's M9 offsets are fixed as released in the integration notes;
       the drop is analysed by sign-off's ``ir`` check on the derivative.
     - run 022
   * - C6
     - A spare group in a 9.6 um pin channel. A two-row group needs 9.62 um
       between the halos, so the floorplan stops.
     - medium
     - Pin channel 9.65 um (9.63 to 9.69 um on whole sites), and a finer gap
       search where a channel leaves a narrow window.
     - ``make FOOTPRINT=compact spares`` (57 groups, worst site 17.7 um)
   * - C7
     - The digest of the released layout rests on a rebuild, is checked only
       in ``make signoff``, and a change to the floorplan, pins or spares
       would show hours later.
     - low
     - The digests name the run and thread count; CI also holds the
       released placed DEF to its digest.
     - ``make place-digest`` in CI, ``make layout-digest`` in
       ``make signoff``

The change order on the compact derivative
------------------------------------------

The plan of the change order on the compact derivative (see the
specification, Change order on the compact derivative) was first reviewed
with rows K1 to K5. Its section was then read with the requirements, after
the specification and before the trial's record, by a reader with no part in
it, who worked the make targets of both footprints from an empty build
folder, the released change order's rebuild against its digest, hold and
slew on the new flops' scan-enable nets, the clamp stage in the compact's
lane, the 250-cell bound with hold buffers and the release run's length. The
reader ran no build and used ``make -n`` in a fresh clone and the trial's
outputs. Rows E1 to E11 are the faults that those cases showed. Rows F1 to
F3 came from the review of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Taking the stage's hold margin from the footprint file would take the
       released change order back to a 9 ps repair and its scan hop
       ``first_stage[8]`` to ``first_stage[9]`` to 8.993 ps.
     - high
     - The 12 ps stay the stage's own, set in the stage script on both
       footprints.
     - ``make eco-digest`` (the released change order equals release 1.3's);
       hold goal in both change orders' configurations (run 024)
   * - K2
     - The change order's make include was read for the released footprint
       alone; read for the compact, its folder, its patched-design check and
       its configurations all pointed at the released build.
     - high
     - One patched copy in ``build/eco``; the change, its checks, views and
       runs in the footprint's build folder; the compact's configurations
       name the compact's databases.
     - ``make FOOTPRINT=compact eco eco-checks eco-views compare-lef``
       (run 024), ``make -n`` from an empty clone
   * - K3
     - Only the released base was held by a digest, while this change edits
       the make files that rebuild the change order and the metal revision,
       and chips may already hold release 1.3's compact base.
     - medium
     - Digests of release 1.3's change order, metal revision and compact
       base, checked in ``make signoff``; the compact placement's in CI.
     - ``make eco-digest``, ``metal-digest``, ``layout-digest`` and
       ``place-digest`` on both footprints, each seen to fail on a DEF with
       one cell moved (run 024)
   * - K4
     - No configuration bounded hold slack, so run 020 passed the change
       order at 8.993 ps.
     - medium
     - A goal of at least 0.009 ns on ``hold_slack_ns`` in all ten
       configurations.
     - the goal fails at a bound of 0.012 ns on the compact change order's
       +11.1 ps (run 024)
   * - K5
     - A trial read on the clamp stage, DRC and hold alone can pass and then
       fail the whole run on scan-enable slew or on a lane path under a
       rerouted leaf.
     - medium
     - The trial is judged by sign-off's ``slack``, ``electrical`` and
       ``frozen`` at the grade, as the released change order's was.
     - run 024
   * - E1
     - The section put the change in the east. On this footprint the lane's
       loop-gain leaf lies in the band, so 179 of the 209 new cells sit
       there, about 60 um from the loop registers, and the clamp stage has
       +56.7 ps at 909 ps against +115.6 ps released.
     - medium
     - The section gives where the cells sit, the risk (distance and skew,
       not fill) and both periods' slack.
     - run 024 (clamp stage at both periods on sign-off's parasitics)
   * - E2
     - The change order's and the metal revision's GDS were each made by two
       makes side by side in ``make signoff``, each removing the other's file.
     - medium
     - The GDS is made in the revision's checks, ahead of the views and
       runs.
     - ``make -n signoff`` from an empty clone streams each of the five
       GDS once
   * - E3
     - ``runs/signoff.csv`` had no rows for the compact change order, so its
       whole runs would fail ``record`` in the release run.
     - medium
     - Both whole runs made with ``--record`` and their rows committed before
       the release run.
     - run 024
   * - E4
     - The trial's ``goals`` cannot pass a partial run, which does not
       measure the bench and die-area figures.
     - medium
     - The section names the goals that the trial judges (``eco_cells`` and
       ``hold_slack_ns``); the whole runs judge the rest.
     - run 024
   * - E5
     - The integration notes and README still said the change order is built
       on the released footprint only.
     - medium
     - Both give the footprints of each revision and the compact change
       order's targets.
     - release run 025
   * - E6
     - The stage reads hold with the base's parasitics for the nets it had
       them for, so its 12 ps are not those of the changed layout.
     - low
     - The section and the stage's comment say so, and sign-off's
       extraction decides.
     - run 024 (in sign-off at FF, +12.8 ps at the clamp's registers and
       +11.1 ps worst, on an SRAM input that the change does not touch)
   * - E7
     - ``make FOOTPRINT=compact ci`` built the compact layout twice side by
       side and stopped on the metal revision.
     - low
     - Refused with a message, as ``make signoff`` is.
     - ``make FOOTPRINT=compact ci`` exits 1
   * - E8
     - The base's chain report had no make rule, so ``make -j`` of the
       compact change order from an empty folder could stop.
     - low
     - A rule ties the report to scan stitching.
     - ``make -n FOOTPRINT=compact eco`` from an empty clone
   * - E9
     - The new digest files named a run with no record.
     - low
     - Run 024 is recorded.
     - ``runs/024_compact_change_order.rst``
   * - E10
     - The stage checked the 250-cell bound only inside the hold repair, so
       a change with no hold miss was never counted.
     - low
     - The bound is checked before the repair as well; sign-off's
       ``eco_cells`` goal counts the same cells.
     - both stages rebuilt to the same DEFs (run 024)
   * - E11
     - All 30 new flops join chain 15, which grows to 904 flops, 3.4% more
       shift cycles than the released change order's longest chain.
     - low
     - Stated in the section and the README.
     - ``make FOOTPRINT=compact eco-scan-sim`` (run 024)
   * - F1
     - The specification and README said the band keeps its released
       density; the floorplan check read 44% at placement and 52.9% final,
       against 64.9% released, while the west and east end at 82.5% and
       78.1%.
     - medium
     - The section states what was measured and its cost (less room for a
       later change in the west and east).
     - run 021 figures, restated
   * - F2
     - ``compare_footprints.py`` held the north and south pins to their
       order, not to the spacing that the README claimed.
     - low
     - It also holds each edge's pins to one common offset, with tests that
       fail on respaced pins.
     - ``make compare-footprints`` (north and south moved -2.400 um)
   * - F3
     - The compact's worst setup paths at SS at each grade and its worst
       hold path at FF were not named.
     - low
     - Named in the README and the run record.
     - runs 023 and 024

The bridge's mend
-----------------

A core reset between the bridge's acknowledge and the ring side's capture
reloaded the core's held read data and error while the ring side sampled
them (row B1). The mend and its layout plan (the interface, Core reset
during a ring access, and ``flow/mend.tcl``) were then read with the
requirements by a reader with no part in them, who worked core and ring
resets at every offset of the handshake, both resets together, scan mode,
power-up from random and all-ones states, the four-state reset bench, the
registers that each domain samples under the handshake, the documents, and
the layout plan from a clean checkout, with small simulations of the bridge
and the bench on copies. Rows B2 to B7 are the faults that those cases
showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A read of a register holding 0x12345678, with ``rst_core_n`` low for
       45 ns from 22.6 ns after the request: the reset cleared the
       acknowledge while the synchronized request was still up, so the
       result register took 0 and error 1 at 84.5 ns, 0.5 ns before the ring
       side's capture edge. The 33 crossing paths could then be taken as a
       mix of old and new bits.
     - high
     - The acknowledge follows the synchronized request without a reset, so
       each request is answered once and its result stays still until the
       request falls. The crossing entry's reason and the constraints'
       comment say so.
     - assertion in the bridge's core half (read data and error unchanged
       from the acknowledge until the request falls), failing 422 of 796
       mixed trials of ``core_reset`` on the RTL before the mend; four
       trials inside the capture window
   * - B2
     - With the acknowledge unreset, a request whose answer falls on the
       core reset's first edge (``core_reset`` line 3475, delay -1, width 5)
       was answered without error, since ``armed`` still held its old value,
       while the reset cleared the register: a write answered as made but
       never applied.
     - high
     - The error term takes the reset as well. The access made in that
       cycle has no effect, since the reset clears every register it could
       write (gating the access itself put the reset tree on the register
       file's write paths, -132 ps at 909 ps).
     - ``core_reset`` at both grades; equivalence of every final netlist
       with the mended RTL
   * - B3
     - The change orders and the metal revision were made on the mended
       base, so their DEFs could not equal release 1.4's, and nothing showed
       that their base layers were kept.
     - high
     - Each revision is made on the base's routed database before the mend,
       held to its release digest, and the mend is then made on the
       revision's own database.
     - ``make eco-digest``, ``metal-digest`` and ``FOOTPRINT=compact
       eco-digest`` (digests before and after the mend)
   * - B4
     - The verification document still said that a core reset clears the
       acknowledge at once.
     - low
     - Restated.
     - reading
   * - B5
     - The interface's 0.909 ns example had the core answer the request
       after the reset, where it has answered during it.
     - low
     - The example keeps only the timing that the rule needs.
     - reading
   * - B6
     - The held result and the error rule were each stated in more than one
       place, in different words.
     - low
     - Each is stated once, in the interface's Bridge and Core reset during
       a ring access; the specification refers to them.
     - reading
   * - B7
     - The digest files and commits named run 026 before it was recorded.
     - low
     - Run 026 is recorded.
     - ``runs/026_bridge_mend.rst``
