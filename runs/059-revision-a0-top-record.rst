Release 1.3, revision A0's top: the build from the committed files, and its whole sign-off
=========================================================================================

A0's levels were built from the committed files on a new machine at commit b749ea8 (``make
place-rcm_slice_a0 final-rcm_slice_a0 views-rcm_slice_a0 place-rcm_top_a0 final-rcm_top_a0
views-rcm_top_a0 margins-a0 THREADS=6``, about 8 minutes for the top). The slice came out as in run
056 (flow +23.4 / +6.9 ps); the top did not: its global placement put the synchronizer groups
elsewhere, and the grid filled in two groups more than build 4 of run 056 had. The cause was not
traced; a second build of the top with 8 threads gave the same flow figures as this one. This build
is A0's top of release 1.3.

.. csv-table::
   :header: figure, this build, run 056 build 4

   flow setup / hold (ps), +24.1 / +7.8, +34.3 / +7.2
   spare groups (synchronizer groups), 50 (2), 48 (2)
   spare cells, "904, 1.8% of 49,782 logic cells, 103.58 um2", "868, 1.8%"
   largest distance from a logic cell to a group, 23.9 um, 22.9 um
   room for A1 on reset's tree (200 ps kept), 273.1 ps, 290.1 ps
   room for A1 on reset_next (180 ps kept), 244.1 ps, 288.5 ps
   room for A1 on the stream handshakes (65 ps kept), 142.4 ps, 133.7 ps
   room for A1 on the clock gates' enables (65 ps kept), 589.4 ps, 602.3 ps

The margins are ``make margins-a0`` at SS with A0's flow constraints; the spare figures are ``make
check-spares-a0-top``. Every own check of ``make checks-a0`` and simulation of ``make sims-a0``
passed on this build (floorplan and footprint, spares and their bad cases, check-upf, slice
utilization 63.0% placed and 64.7% routed, equivalence of both levels with A0's RTL and the bad
cases; scan shift, four-state with ID 0x52434DA0 and its wrong-ID case, BIST, reset with its bad
cases, slices-off in 551 s).

Whole sign-off
--------------

``signoff run signoff/rcm_top_a0.toml --record -j 6`` on that build, beside A1's sign-off and other
runs, 57 minutes (drc alone 56):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  crossings    9 of 9 items passed, 345 s
   PASS  slack        69 of 69 items passed, 417 s
   PASS  bench        14 of 14 items passed, 542 s
   PASS  ir           3 of 3 items passed, 905 s
   PASS  gatesim      22 of 22 items passed, 917 s
   PASS  mutants      2 of 2 items passed, 2470 s
   PASS  drc          3 of 3 items passed, 3377 s
           note: the deck ran on 413 of the die's 2065 windows; --seed draws others
           note: 209708 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rcm_top_a0: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures written to ``runs/signoff.csv``: 30,575 cells after synthesis, setup +32.1 ps (func_off at
SS, w_fetch_ready to the fetch port's clock gate), hold +8.4 ps (FF), 328.62 mW at TT with the
slices, die 202,340 um2 (goal at most 202,400), static drop 1.10% VDD, 1.65% VDD_RING and 1.62% VSS.
The frozen check holds release 1.1's outline, ports, pins and pin order; the levels check reads A0's
slice run (run 058). The same four mutants as in release 1.1 survive (6 and 26 of the main draw,
100 and 107 of the control draw). As in release 1.1, rst_n's 3,810 crossings through the clamps
are taken on their reason (scheme other): A0 keeps release 1.1's reset.

.. image:: img/top_a0_spares.png

A0's top (``make images-a``): slices in blue, the spine's logic in grey, spare groups in red and the
two synchronizer groups in yellow.
