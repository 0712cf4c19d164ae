024 Change order on the compact derivative: trial and whole runs
===============================================================

The change order was made on the compact derivative's routed database of
release 1.3 (commits 4013bf4 to a7b604f), with the patched sources, the
clamp's synthesis and the splice shared with the released change order in
``build/eco``. The layouts of release 1.3 were those built from its sources
(commit f0f30c5) in this checkout. The stage ran on 4 threads, sign-off on
8, the own scripts on 2 (4 for the equivalence proof).

Trial
-----

The trial was judged before any whole run, as the released change order's
was in run 022: ``--only slack,electrical,frozen,goals`` at the grade, no
unplaced cell, no routing violation, and the clamp stage at both periods.

.. code-block:: text

   ECO: clk_register on clknet_leaf_91_clk_core
   ECO: clk_sweep on clknet_leaf_95_clk_core
   ECO: clk_context on clknet_leaf_0__014588_
   ECO: 209 cells added, 30 of them flops
   ECO: new cells legalized, the furthest 6.7 um from its start
   ECO: scan chain 15 grows from 874 to 904 flops
   ECO: 290 ends on the changed leaves and new paths, 0 under 12 ps of hold
   ECO: 0 hold buffers
   [INFO DRT-0199]   Number of violations = 0.
   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.909 setup_slack_ns=0.024842 hold_slack_ns=0.011097 eco_cells=209

The DEF has no unplaced component. ``goals`` passed ``eco_cells`` and
reported the bench and die-area goals as unmeasured, which a partial run
cannot measure; the whole runs below judged them. The trial was started
before the hold goal was added, so it was judged in the probe below.

The stage ran with no hold buffer: every end on the three leaves and on the
new logic's paths read 12 ps or more at FF. All three groups of new flops
were spliced into chain 15, the nearest chain on each leaf.

Where the new cells sit
~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the final DEFs, with the band taken between the banks and west
of the state SRAMs:

.. list-table::
   :header-rows: 1

   * - New cells
     - Band
     - East
     - Pin channel
   * - Compact change order
     - 179
     - 29
     - 1
   * - Released change order (run 023)
     - 72
     - 136
     - 1

The new flops follow their leaves. On the compact footprint the lane's
loop-gain leaf (``clknet_leaf_0__014588_``) lies in the band, so the lane's
copy of the limit sits at x = 102 to 106 um and the clamp logic reaches east
to the loop registers at x = 160 to 170 um. ``runs/compact_eco_cells.png``
shows the new cells alone with the macros around them (``make
FOOTPRINT=compact eco-cells-picture``, reduced to 720 pixels wide with
ImageMagick's ``convert -resize 720x -colors 64``).

Clamp stage
~~~~~~~~~~~

Read by a scratch copy of sign-off's SS timing script of the trial, on its
netlist and SS parasitics, with one ``report_checks`` from ``loop_prop_q``
to ``loop_prop_next_q`` under each grade's functional constraints:

.. list-table::
   :header-rows: 1

   * - Clamp stage at SS
     - 909 ps
     - 1.0 ns
     - Hold at SS
   * - Compact change order
     - +56.7 ps
     - +147.7 ps
     - +35.7 ps
   * - Released change order (run 020)
     - +115.6 ps
     - +206.6 ps
     -

The worst path runs from ``loop_prop_q[0]`` through a hold buffer of the
base's routed repair and the clamp's comparison chain into
``loop_prop_next_q[10]``. Its launch clock arrives at 263.1 ps and its
capture clock at 220.2 ps, so the skew takes 43 ps (less 30.9 ps of
reconvergence credit) of the 59 ps lost against the released footprint.

Hold goal
~~~~~~~~~

A scratch copy of ``signoff/lander_pucch_compact_eco.toml`` with the hold
goal raised to 0.012 ns was run with ``--only slack,electrical,frozen,goals``
at 1.0 GHz. The goal failed on the layout's +11.1 ps, as it must:

.. code-block:: text

   fail hold_slack_ns: 0.011097 (at least 0.012)
   figures: period_ns=1 setup_slack_ns=0.074592 hold_slack_ns=0.011097 eco_cells=209

``frozen``, ``electrical`` and ``slack`` passed in that run.

Own scripts and views
---------------------

.. code-block:: text

   equivalence: proved, 1012 compare points (make FOOTPRINT=compact eco-equiv, against the patched RTL)
   SCAN PASS: 17 chains, 14091 flops, 256 bits through each
   RESET PASS (patched synthesized and final netlists)
   PORT SKEW PASS: worst 18.2 ps at front_end.control.beat_closing$_SDFF_PP0_/CLK (func, slow), limit 30 ps, 6 reports
   check_scan_enable lander_pucch: PASS (14091 scan flops with SE on scan_en, through at most 15 buffers)
   shift phase slow, typical, fast: PASS; capture slow, typical, fast: PASS
   spare cells: PASS (123 spare flops, 0 used)
   SLVT share 18.9% against at most 28%: pass
   PASS abstracts match apart from comments and dates: outline, 273 pins, obstructions on 14 layers

The last line compares the compact change order's abstract with the compact
base's. ``compare_footprints.py``, which now also holds north and south pins
to one offset per edge, passes on the compact base's abstract (north and
south moved -2.400 um); its tests fail on respaced pins.

Whole runs
----------

Both whole runs were made with ``--record`` and wrote the configuration's
rows of ``runs/signoff.csv``, which the release run compares.

.. code-block:: text

   SIGNOFF PASS lander_pucch_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lander_pucch_compact_eco_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact base (run 023)
     - Compact change order, 1.0 GHz
     - Compact change order, grade
   * - Setup at SS, func
     - +74.6 ps, +25.2 ps at the grade
     - +74.6 ps (``re_tlast`` to ``re_tready``)
     - +24.8 ps (``rotated[49]`` into the detector's ``term_iq[1][24]``)
   * - Hold at FF, at SS
     - +11.1 ps, +28.0 ps
     - +11.1 ps, +28.0 ps
     - +11.1 ps, +28.0 ps
   * - Cells added, moved, removed
     -
     - 209, 0, 0
     - the same
   * - Clock skew, port skew (sign-off), clock slew
     - 27.3, 20.9, 24.9 ps
     - 27.4, 20.8, 26.8 ps
     - the same
   * - Static drop, power (estimates)
     - 2.11%, 57.1 mW
     - 2.11%, 57.1 mW
     - 2.28%, 60.7 mW
   * - Mutants, coverage
     - 29 of 30 and 18 of 20; 99.0%, 97.6%
     - 28 of 30 and 18 of 20; 99.0%, 97.6%
     - the same at 0.909 ns

The worst hold at FF stays the base's write-data input of a buffer SRAM
(``front_end.despreader.write_data[24]`` into ``macro[4]``). The lowest hold
on the clamp's registers is +12.8 ps at FF (``loop_prop_q[23]`` to
``loop_prop_next_q[25]``, a scan hop). The mutants that survive are the
change order's known ones: 5 (the sweep copy's bit 8), 20, 92 and 102.

Digests
-------

Release 1.3's layouts, as built here, gave the digests that a rebuild of
7ec4d2b from a fresh clone gave. Each new check was run on a copy of its DEF
with one cell moved by 1 nm, and failed:

.. code-block:: text

   def_digest: PASS build/eco/final.def equals eco/released_final.sha256 (1f0685cb39faa395)
   def_digest: PASS build/metal/final.def equals metal/final.sha256 (eac5484c4b04421c)
   def_digest: PASS build/compact/layout/final.def equals flow/footprints/compact_final.sha256 (6bb8825415028b2a)
   def_digest: PASS build/compact/layout/5_place.def equals flow/footprints/compact_place.sha256 (64ef2a859322189e)
   def_digest: PASS build/compact/eco/final.def equals eco/compact_final.sha256 (4ab827f130ab375d)
   def_digest: FAIL /tmp/lander/digest_fail/eco.def has digest 25480dbb..., eco/released_final.sha256 keeps 1f0685cb...
   def_digest: FAIL /tmp/lander/digest_fail/metal.def has digest 9fb861df..., metal/final.sha256 keeps eac5484c...
   def_digest: FAIL /tmp/lander/digest_fail/compact.def has digest 37d78521..., flow/footprints/compact_final.sha256 keeps 6bb88254...
   def_digest: FAIL /tmp/lander/digest_fail/compact_place.def has digest f7dcd49e..., flow/footprints/compact_place.sha256 keeps 64ef2a85...

After the stage script's comment and its early 250-cell check changed
(a7b604f), both stages were run again into scratch folders: the released
change order's DEF equalled its release 1.3 digest and the compact one its
trial's (4ab827f1).

Not run here: ``make gate-rules`` and the bench on the patched sources,
which the change order shares with the released one and which the release
run makes; the flat chip's timing.
