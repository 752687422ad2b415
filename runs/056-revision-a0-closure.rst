Release 1.3, revision A0: first builds, spare groups and the room for A1
========================================================================

Both A0 levels were built from release 1.1's RTL with the revision field at 833 ps in release 1.1's
footprint, on commits d63b37f to 0610532 (flow 6 to 12 threads, beside other runs). A build of the
slice takes about 5 minutes, of the top about 8; each change was judged on the routed layout, by
A1's reset report on an ECO of that layout (run 057) and by sign-off's ``--only`` checks into
folders of their own.

Slice
-----

.. csv-table::
   :header: build, change, flow setup / hold (ps), groups, spare check

   1 (d63b37f), "spares on a 33 um grid, every cell within 22 um after global placement", +31.2 / +9.3, 21, "fail: group 17 spread over 22.7 um (its place lay inside the description SRAM, where global placement had left a cell)"
   2 (2808c0b), "places moved 4 um off macro outlines; tie cells counted as logic", +23.4 / +6.9, 19, "pass: largest distance 22.9 um, 342 spare cells (0.9% of 38,383 logic cells, 38.78 um2)"

The slice of build 2 is A0's slice: 63.0% placed and 64.7% routed (release 1.1: 62.9% and 64.6%),
2.1% SLVT, 38,725 cells. Its whole sign-off is run 058.

Top
---

.. csv-table::
   :header: build, change, flow setup / hold (ps), groups, found

   1 (d63b37f), "seeds at the synchronizers, divider, sequencer, ports and clamps; a 33 um grid over the core", +5.3 / +7.3, "74 (1,336 cells)", "the grid's third row and the port buffers at the die's edges took 25 groups more than the spine needs"
   2 (2808c0b), "two grid rows 15 um inside the spine's edges, target 23 um", -0.3 / +5.7, "49 (886 cells)", "sign-off slack: -4.6 ps, scan_in[7] to slice 1's scan_in[3] in func and mbist (all else in structure, frozen, equiv, rtl, crossings and electrical passed); A1 met every reset group (run 057)"
   3 (264e446), "15 ps more input delay on the slices' scan_in ports, 180 ps (from 120) on reset_next", +32.9 / +6.9, "49 (886)", "A1: rst_n through reset's tree -135.4 ps and through reset_next -70.4 ps: rst_n wandered along the clamps for 297 ps to the synchronizer, and the AO22 drove the tree's root net (13.7 fF)"
   4 (0610532), "rst_n to the synchronizer's first stage within 150 ps; the reset register and last stage held from upsizing", +34.3 / +7.2, "48 (868)", "A1: every reset group met, rst_n at the three flops in 130.7 ps"

Build 4 is A0's top. Its spare check (``make check-spares-a0-top``): 48 groups, 2 of them
synchronizer groups with three SLVT DFFASRHQNx1 within 5 um, every logic cell within 22.9 um of a
group (48,805 cells), 868 spare cells, 1.8% of the top's logic cells and 99.49 um2. The plan put
the cost at about 1% of cells: the top's standard cells lie in a spine 570 um long and 56 um high,
which two rows of groups 33 um apart cover, besides the 14 groups at the places the plan names.

The hold on A0's reset register and last stage did not last: they came out as SDFHx3 and SDFHx2,
resized after placement. A1 met its groups on this layout all the same.

Room for A1 on A0's final top (``make margins-a0``, SS, with A0's flow constraints):

.. code-block:: text

   margin core reset register through its tree    kept 200 ps  slack  90.1 ps  room for A1 290.1 ps
   margin synchronizer's last stage (reset_next)  kept 180 ps  slack 108.5 ps  room for A1 288.5 ps
   margin stream handshakes                       kept  65 ps  slack  68.7 ps  room for A1 133.7 ps
   margin clock gates' enables                    kept  65 ps  slack 537.3 ps  room for A1 602.3 ps

.. image:: img/top_a0_spares.png

A0's top (``make images-a``): slices in blue, the spine's logic in grey, spare groups in red and the
two synchronizer groups in yellow.

.. image:: img/slice_a0_spares.png

A0's slice, with each group's 25 um reach as a ring.

The committed files build another A0 top than build 4 (run 059: 50 groups, 904 spare cells, flow
+24.1 / +7.8 ps); that build is release 1.3's, and its figures are in run 059.
