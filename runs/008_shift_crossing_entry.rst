008 A crossing entry for shift mode
===================================

The layout was rebuilt from an empty build folder at commit 1d8995d
(``make route gds layout-reports views``, about 3 minutes on 8 threads), and
``make signoff`` ran the whole sign-off and then the own scripts. The
configuration had one change against run 007: the reset inputs got a second
``[[crossing]]`` entry of scheme ``other`` for shift mode, next to the
``func`` entry.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 153 s
           fail other/rst_core_n: rst_ring_n: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   SIGNOFF FAIL lander_pucch (not signed off): 28 passed; failed: crossings

Sign-off searches crossings in the functional mode only, so an entry that
applies only to shift mode matches nothing and fails. The entry was taken out
again (commit 496d0cc), and the configuration's comment says why shift mode
has none. Every other check passed, with the same figures as run 007, and the
build gave the same netlist, DEF and timing reports as run 007.

The own scripts, which ``make signoff`` now runs after the command, all
passed on this layout:

.. code-block:: text

   check_floorplan: PASS
   SLVT share 13.5% against at most 28%: pass
   SCAN PASS: 17 chains, 13938 flops, 256 bits through each
   RESET PASS: ring released at ring edge 16, core at core edge 170, 2000 core cycles checked

The reset bench passed on the RTL and on the synthesized, placed and final
netlists.
