Runs
====

Each run that decided something has a short record in this folder. The table
gives the figures of every run, with the commit it was made from. Setup and
hold are at the slow and fast corners in func mode, and overflow is that of
global routing (an estimate at placement). Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001 first synthesis
     - 501a954
     - synthesis
     - +4 (estimate, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 9,792
   * - 002 first placement
     - 36d40c1
     - placement
     - +46.5 (ideal clocks)
     - 0
     - not run
     - 0
     - not run
     - 11,267
   * - 003 first clock tree
     - f715df2, layout scripts as landed in 2e74e5c
     - clock tree
     - +3.1 (estimate)
     - 0
     - +17.1, 14,466 hold buffers
     - not run
     - not run
     - 12,655
   * - 004 first routed layout
     - f715df2, layout scripts as landed in 2e74e5c
     - extraction
     - +36.3
     - 0
     - -108.4 (shift, slow)
     - 0
     - 0 (router)
     - 11,946
   * - 005 ring clock balanced
     - f715df2, layout scripts as landed in 2e74e5c
     - extraction
     - +21.8
     - 0
     - -4.9 (fast)
     - 0
     - 0 (router)
     - 11,942
   * - 006 repair on extracted wires
     - f715df2, layout scripts as landed in 2e74e5c
     - sign-off of timing and layout
     - +21.8
     - 0
     - +7.4 (fast)
     - 0
     - 0 (router)
     - 12,048
   * - 007 port buffers, first whole sign-off
     - f715df2, layout scripts as landed in 2e74e5c
     - whole sign-off, PASS
     - +40.6 (sign-off)
     - 0
     - +6.7 (fast, sign-off)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,821

   * - 008 crossing entry for shift mode
     - 1d8995d with one more crossing entry
     - whole sign-off, FAIL (crossings)
     - +40.6 (sign-off)
     - 0
     - +6.7 (fast, sign-off)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,821
   * - 009 whole sign-off of the base revision
     - 496d0cc
     - whole sign-off, PASS, own scripts pass
     - +40.6 (sign-off)
     - 0
     - +6.7 (fast, sign-off)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,821

   * - 010 change order on the routed base
     - e52d67a
     - whole sign-off of the change order, PASS, own scripts pass
     - +40.6 (sign-off)
     - 0
     - +6.8 (fast, sign-off)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,837

   * - 011 both revisions from a clean checkout
     - 7c6c264
     - whole sign-off of both revisions, PASS, own scripts pass
     - +40.6 (sign-off, both)
     - 0
     - +6.7 base, +6.8 change order (fast)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,821 and 11,837

   * - 012 change order taken at sweep start
     - b8e0e6a, frozen list from 4f74f71
     - whole sign-off of the change order, FAIL on the frozen list alone, then
       frozen PASS
     - +40.6 (sign-off)
     - 0
     - +6.8 (fast, sign-off)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,848

   * - 013 release 1.0
     - 6606180
     - whole sign-off of both revisions under the release bars, PASS, own
       scripts and the abstract comparison pass
     - +40.6 (sign-off, both)
     - 0
     - +6.7 base, +6.8 change order (fast)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,821 and 11,848
   * - 014 release 1.0.1
     - 3b0c627
     - whole sign-off of both revisions under the release bars after the
       bridge fix, PASS, own scripts, both equivalence proofs and the
       abstract comparison pass
     - +45.4 base, +45.3 change order (sign-off)
     - 0
     - +7.0 (fast, both)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,789 and 11,816

   * - 015 release 1.0.1 timed at 909 ps
     - a8643ec (layout of run 014)
     - slack only, under the 1.1 GHz grade's limits, FAIL
     - -45.6 (sign-off, 909 ps), 388 endpoints
     - -7,107
     - +7.0 (fast, sign-off)
     - not run
     - not run
     - 11,789
   * - 016 layout closed at 909 ps
     - 5813353
     - routed; slack and electrical under both grades, PASS; trial change
       order at the grade
     - +29.0 at 909 ps (sign-off), change order +29.0, clamp path +101.2
     - 0
     - +8.8 base, +8.3 change order (fast, sign-off)
     - 0
     - 0 (router)
     - 11,999 (sign-off's cell area)

   * - 017 both revisions at both grades
     - 5813353 (layout), e7e3461 (order of make signoff)
     - whole sign-off of all four configurations, PASS (``--record``), own
       scripts pass
     - 1.0 GHz +78.5, grade +29.0 (sign-off, both revisions)
     - 0
     - +8.8 base, +8.3 change order (fast, sign-off)
     - 0
     - 0 (router), no judged KLayout marker
     - 11,999 and 12,026
   * - 018 release 1.1
     - 88a07b8
     - whole sign-off of all four configurations under the release bars,
       PASS, own scripts, both equivalence proofs and the abstract
       comparisons pass; pins of release 1.0.1
     - 1.0 GHz +79.5, grade +28.6 (change order +28.5) (sign-off)
     - 0
     - +9.9 base, +9.0 change order (fast, sign-off)
     - 0
     - 0 (router), no judged KLayout marker
     - 12,083 and 12,111
   * - 019 spare cells, change order remade, metal trial
     - c769247, fixes in e2ecc0e
     - base with 62 spare groups routed at 909 ps, change order and metal
       revision made on it; whole base run passes all but ``record``, metal
       runs pass all but one goal (fixed); three faults fixed
     - 1.0 GHz +87.6, grade +31.7 (sign-off)
     - 0
     - +10.1 (fast, sign-off)
     - 4 tracks over the adjusted capacity, free tracks left
     - 0 (router)
     - 12,259 (sign-off's cell area)
   * - 020 release 1.2
     - e94fb21
     - whole sign-off of all six configurations (three revisions, two
       grades) under the release bars, PASS; own scripts, three equivalence
       proofs and the abstract comparisons pass
     - 1.0 GHz +87.6, grade +31.7 (all three revisions) (sign-off)
     - 0
     - +10.1 base and metal, +9.0 change order (fast, sign-off)
     - 4 tracks over the adjusted capacity, free tracks left
     - 0 (router), no judged KLayout marker
     - 12,259 (base and metal) and 12,286
   * - 021 release 1.2 rebuilt, compact trials
     - e94fb21, e8352a0, 5e74203
     - release 1.2 rebuilt to its digests; compact derivative placed and
       routed globally in five trials, two routed
     - trial 5: +45.1 placed, +5.2 global route (909 ps, flow); grade
       +25.2 (sign-off)
     - 0
     - +11.1 (fast, sign-off, trial 5)
     - trial 1: 6 tracks in the band; trials 3 to 5: none
     - 0 (router)
     - 12,328 (compact, sign-off's cell area)
   * - 022 compact signed off, change order's hold
     - 5e74203, 19aa67d
     - compact derivative's whole runs at both grades (grade PASS, 1.0 GHz
       all but the missing record row) and own scripts pass; change order
       with its hold repair at the grade
     - compact 1.0 GHz +74.6, grade +25.2; change order grade +31.7
       (sign-off)
     - 0
     - compact +11.1, change order +10.1 (fast, sign-off)
     - none (compact)
     - 0 (router), no judged KLayout marker
     - 12,328 (compact)
   * - 023 release 1.3
     - f0f30c5
     - whole sign-off of all eight configurations (three revisions and the
       compact derivative, two grades) under the release bars, PASS; own
       scripts, four equivalence proofs, the abstract comparisons and the
       released layout's digest pass
     - 1.0 GHz +87.6, grade +31.7 (three revisions); compact +74.6, +25.2
       (sign-off)
     - 0
     - +10.1 (three revisions), +11.1 (compact) (fast, sign-off)
     - released 4 tracks over the adjusted capacity, free tracks left;
       compact none
     - 0 (router), no judged KLayout marker
     - 12,259 (base and metal), 12,287, 12,328 (compact)

   * - 024 change order on the compact derivative
     - 4013bf4 to a7b604f, records 1fc93b2
     - trial at the grade (slack, electrical, frozen), clamp stage at both
       periods, own scripts, views and whole runs at both grades with
       ``--record``, PASS; digests of release 1.3's layouts, each seen to
       fail on a moved cell
     - 1.0 GHz +74.6, grade +24.8 (sign-off); clamp stage +147.7, +56.7
     - 0
     - +11.1 (fast, sign-off)
     - none (no congestion report from the stage's incremental route)
     - 0 (router), no judged KLayout marker
     - 12,355

   * - 025 release 1.4
     - 7fb2e76
     - whole sign-off of all ten configurations (three revisions, the
       compact derivative and its change order, two grades) under the
       release bars, PASS; own scripts, five equivalence proofs, the
       abstract comparisons and five layout digests pass
     - 1.0 GHz +87.6, grade +31.7 (released footprint); compact +74.6,
       +25.2; compact change order +74.6, +24.8 (sign-off)
     - 0
     - +10.1 (released footprint), +11.1 (compact, both revisions) (fast,
       sign-off)
     - as run 023; compact change order none
     - 0 (router), no judged KLayout marker
     - 12,259 (base and metal), 12,287, 12,328, 12,355 (compact change
       order)

   * - 026 the bridge's mend in metal
     - fcdb623 to cfd52f8
     - the five layouts of release 1.4 rebuilt to their digests and mended
       in metal; sign-off's logic group on the first mend, frozen and
       mend_cells on the four base configurations, bench and mutants, PASS
     - 909 ps in the flow: +22.6 released, +12.8 compact, as before the
       mend
     - 0
     - +7.8 released, +12.0 compact (fast, the flow's reading)
     - none (incremental route of seven or eight nets)
     - 0 (router)
     - as run 025

   * - 027 release 1.5
     - cfd52f8
     - whole sign-off of all ten configurations under the release bars,
       PASS; own scripts, five equivalence proofs against the mended RTL,
       the abstract comparisons and ten layout digests (before and after
       the mend) pass
     - as run 025 (sign-off)
     - 0
     - as run 025 (sign-off)
     - as run 025; the mend's incremental routes none
     - 0 (router), no judged KLayout marker
     - as run 025

   * - 028 CI's model tests
     - ba2c328
     - CI from a fresh clone with an empty ``HOME``, model tests in the
       Python that has pytest, all steps passed in 893 s; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

``place.png`` is the placed layout of run 002 and ``final.png`` the routed
base layout of run 020 and ``compact.png`` the routed compact derivative of
run 023, drawn by ``flow/picture.tcl`` and reduced to 480 pixels wide with
ImageMagick's ``convert -resize 480x -colors 64``. ``compact_eco_cells.png``
shows the compact change order's new cells alone with the macros around
them (run 024, ``make FOOTPRINT=compact eco-cells-picture``, reduced to 720
pixels wide).
