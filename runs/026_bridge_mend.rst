026 The bridge's mend in metal on the layouts of release 1.4
============================================================

A core reset between the bridge's acknowledge and the ring side's capture
cleared the acknowledge while the synchronized request was still up, so the
core answered again and reloaded its read data and error while the ring
side sampled them. The RTL was mended (commits fcdb623 and d2a91db) and the
five layouts of release 1.4 were mended in metal (19fb910, cfd52f8). All
layouts were rebuilt in this checkout's build folder from an empty one, 8
threads for the layouts and the mend, 4 for the change order's and the metal
revision's stages.

First mend
----------

The acknowledge follows the synchronized request with no reset. In metal
that is one pin: the acknowledge's D left its reset gate for the gate's
request input.

.. code-block:: text

   Mend: bridge_core.acknowledge$_DFF_P_/D from _046317_ (_102042_/Y) to _022565_
   Mend: no cell added, removed, moved or resized
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 22.61      (909 ps, the flow's reading, as before the mend)
   worst slack min 7.84

Both routed DEFs equalled their release digests (7fd41e46, 6bb88254), and
the mended base passed sign-off's ``logic`` group (size, structure,
crossings, equiv, frozen with the new table from the routed DEF, rtl).
Equivalence of the mended final netlist with ``rtl/`` was proved (1,012
compare points) and with the RTL of the base layers gave NOT-EQUIVALENT at
``ring_out_data[0]``. The stage, run again on its own output, stopped:
``the acknowledge's D is driven by _080200_ (INVx1_ASAP7_75t_L), not an
AND``.

Review
------

The mend and its layout plan were read against the requirements by a reader
with no part in them (design review, rows B2 to B7). Two faults were high:

- With the acknowledge unreset, a request whose answer falls on the core
  reset's first edge was answered without error, since ``armed`` still held
  its old value there. The locked bench's ``core_reset`` failed at line 3475
  (delay -1, width 5) and in 23 more trials at both grades.
- The change orders and the metal revision were built on the mended base,
  so their DEFs could no longer equal release 1.4's and nothing showed that
  their base layers were kept.

Second mend
-----------

The error term takes the reset too. A first try gated the access as well,
with the NAND's output on the write-access gate:

.. code-block:: text

   Startpoint: core_reset.second_stage$_DFF_P_
   Endpoint: register_file.beat_drops[11]$_DFF_P_
     rebuffer2543/Y  617.93 (the core reset's tree)
     spare_g39_nand2_0/Y  656.51
     _080228_/Y  714.86 (write access)
     ...
     -132.06   slack (VIOLATED)   at 909 ps, SS

The reset clears every register that the access can write, so the access
keeps ``armed`` and only the error's next-state gate moves. The change
orders and the metal revision are now made on the routed base before the
mend and held there to their release digests, then mended on their own
databases.

.. list-table::
   :header-rows: 1

   * - Layout
     - Before the mend
     - After the mend
     - Spares taken
   * - Released base
     - 7fd41e46 (release 1.2)
     - 7c21e850
     - ``spare_g39_inv_0``, ``spare_g39_nand2_0`` (10.6, 9.4 um)
   * - Released change order
     - 1f0685cb (release 1.3)
     - 7089b413
     - as the base
   * - Metal revision
     - eac5484c (release 1.3)
     - 809d9cdd
     - ``spare_g39_inv_1``, ``spare_g29_nand2_2`` (10.9, 15.1 um)
   * - Compact base
     - 6bb88254 (release 1.3)
     - af82c8e0
     - ``spare_g35_inv_0``, ``spare_g28_nand2_1`` (11.4, 12.0 um)
   * - Compact change order
     - 4ab827f1 (run 024)
     - 447332a8
     - as the compact base

Each mend moved the acknowledge's D and the error gate's pins A2 and A3
(``_121666_``, an AO332), routed seven or eight nets again with no
violation, and changed no cell. The flow's worst slacks stayed as before
the mend (+22.6 / +7.8 ps released, +12.8 / +12.0 ps compact, at 909 ps);
the new paths read +457.8 ps setup and +48.8 ps hold, and the acknowledge's
+750.3 ps and +34.5 ps.

Bench and partial runs
----------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed     (base, both grades; change order; metal revision at both)
   PASS  mutants      2 of 2 items passed        (survivors 20, 92, 102, as before)
   PASS  frozen       6 of 6 items passed        (the four base configurations, from the routed DEF)
   figures: mend_cells=0                         (written to runs/signoff.csv with --record)
   RESET PASS (RTL, synthesized, placed and final netlists); SCAN PASS: 17 chains, 14071 flops

The assertion that holds the core's answer still failed the RTL before the
mend in 422 of 796 trials at 1.0 GHz (465 at 0.909 ns), and each of the
four new capture-window trials failed it alone. Not run here: whole
sign-off runs, which run 027 made from a fresh clone.
