Unjudged drc markers and the top's M7 to M8 vias
================================================

Sign-off's drc passed at both levels of the build of 8175704 (runs 029 and 034), but it leaves
the rules that stock blocks also break unjudged and only counts their markers:

.. code-block:: text

   rcm_top:   the deck ran on 413 of the die's 2065 windows; 350702 markers lie in 15 rules that
              stock blocks break too, and are not judged
   rcm_slice: 30508 markers lie in 10 rules that stock blocks break too, and are not judged

Every marker of both runs was sorted by what it lies on in the routed DEF, with
``scripts/drc_breakdown.py``. A marker inside a slice is looked up in the slice's own DEF, so the
top's table tells the top's grid from the slices' grid. The commands were:

.. code-block:: text

   python3 scripts/drc_breakdown.py --def build/rcm_top/out/rcm_top.def \
       --def build/rcm_slice/out/rcm_slice.def --lef <technology, cell, SRAM and slice LEFs> \
       --markers build/signoff/rcm_top/drc/violations.txt --box <window> ... --cuts V7 --cuts V6
   python3 scripts/drc_breakdown.py --def build/rcm_slice/out/rcm_slice.def --lef <LEFs> \
       --markers build/signoff/rcm_slice/drc/violations.txt --box <window> ... --cuts V4 --cuts V2

Breakdown
---------

Markers of the top (run 034) by rule and by what they lie on:

.. list-table::
   :header-rows: 1

   * - rule
     - top's grid
     - slice's grid
     - signal via
     - signal wire
     - cell
     - SRAM edge
     - total
   * - V7.M8.AUX.2
     - 194,894
     -
     -
     -
     -
     -
     - 194,894
   * - V4.M5.AUX.2
     -
     - 31,244
     -
     -
     -
     -
     - 31,244
   * - V2.M3.AUX.2
     - 15,916
     - 11,884
     -
     -
     -
     -
     - 27,800
   * - V6.M7.AUX.2
     - 27,504
     -
     -
     -
     -
     -
     - 27,504
   * - V5.M6.AUX.2
     - 1,818
     - 1,500
     - 23,682
     -
     -
     - 386
     - 27,386
   * - M1.S.2
     -
     -
     -
     -
     - 16,642
     -
     - 16,642
   * - LIG.S.4-5
     -
     -
     -
     -
     - 16,287
     -
     - 16,287
   * - M4.S.5
     -
     - 39
     - 1,542
     - 3,765
     -
     - 16
     - 5,362
   * - V3.M4.AUX.2
     - 1,248
     -
     -
     -
     -
     -
     - 1,248
   * - M5.S.5
     -
     -
     - 144
     - 912
     -
     - 22
     - 1,078
   * - GATE.S.1, V0.S.1, LIG.LISD.S.7
     -
     -
     -
     -
     - 1,155
     -
     - 1,155
   * - M4.S.3, M4.S.4
     -
     - 65
     - 37
     -
     -
     -
     - 102
   * - all
     - 241,380
     - 44,732
     - 25,405
     - 4,677
     - 34,084
     - 424
     - 350,702

Markers of the slice (run 029):

.. list-table::
   :header-rows: 1

   * - rule
     - slice's grid
     - signal via
     - signal wire
     - cell
     - SRAM edge
     - total
   * - V4.M5.AUX.2
     - 9,996
     -
     -
     -
     -
     - 9,996
   * - V5.M6.AUX.2
     - 1,006
     - 5,740
     -
     -
     - 24
     - 6,770
   * - V2.M3.AUX.2
     - 4,868
     -
     -
     -
     -
     - 4,868
   * - M1.S.2, LIG.S.4-5, V0.S.1
     -
     -
     -
     - 6,606
     -
     - 6,606
   * - M4.S.5, M5.S.5
     - 20
     - 627
     - 1,497
     -
     -
     - 2,144
   * - M4.S.3, M4.S.4
     - 80
     - 44
     -
     -
     -
     - 124
   * - all
     - 15,970
     - 6,411
     - 1,497
     - 6,606
     - 24
     - 30,508

Two thirds of the top's markers lie on the top's own grid, and V7.M8.AUX.2 alone holds 56% of all
of them. Every marker lies on some shape of its rule's layers in the DEF. More than half of the
top's sampled windows (222 of 413) lie in the spine, where the top's own cells are.

Windows
-------

One window of each kind, with its markers' lower left corners (um). Sign-off cuts the top's die into
59 by 35 windows and the slice's into 14 by 14, and the boxes below are windows whose lyrdb files
lie in the run's drc folder.

.. list-table::
   :header-rows: 1

   * - window (um)
     - kind
     - markers
     - main rules and places
   * - top, 385.7 158.5 395.6 168.4
     - spine, the top's cells
     - 854
     - V7.M8.AUX.2 497 on the top's grid (394.408, 168.295); V5.M6.AUX.2 160 on signal vias
       (394.608, 168.192); M1.S.2 42 in cells (392.365, 163.971); V2.M3.AUX.2 36 on the spine's
       M2 to M3 vias (390.889, 165.501); V6.M7.AUX.2 21 on an M4 to M7 stack (392.098, 168.114)
   * - top, 464.8 247.7 474.7 257.6
     - slice 7, logic
     - 1,714
     - V7.M8.AUX.2 856 on the top's grid (471.892, 251.927); V4.M5.AUX.2 288 on the slice's grid
       (471.661, 253.588); V6.M7.AUX.2 208 on the top's M6 to M7 arrays (474.358, 256.863);
       V2.M3.AUX.2 144 on the slice's stacks (471.885, 256.021); LIG.S.4-5 68 in cells
   * - top, 69.2 247.7 79.1 257.6
     - over slice 1's descriptor SRAM
     - 1,106
     - V7.M8.AUX.2 756 (74.164, 251.849); V6.M7.AUX.2 168 (74.164, 257.247); V4.M5.AUX.2 156 on
       the SRAM's M4 to M5 vias (71.291, 252.748)
   * - top, 59.3 227.9 69.2 237.8
     - slice 1, beside the descriptor SRAM
     - 1,847
     - V7.M8.AUX.2 1,064 (68.764, 237.253); V4.M5.AUX.2 272 (60.683, 232.798); V6.M7.AUX.2 224;
       V5.M6.AUX.2 2 at the SRAM's edge (68.208, 231.064)
   * - top, 286.8 138.7 296.7 148.6
     - channel under the spine
     - 88
     - V7.M8.AUX.2 63 (294.664, 147.969); V2.M3.AUX.2 24 (293.689, 148.221)
   * - slice, 38.1 85.7 47.6 95.3
     - logic
     - 858
     - V5.M6.AUX.2 329 on signal vias (42.864, 92.800); V4.M5.AUX.2 210 on the M2 to M5 stacks
       (44.953, 95.028); V2.M3.AUX.2 105 on the same stacks (45.177, 94.221); M4.S.5 140 on signal
       wires and vias (47.005, 93.624)
   * - slice, 28.6 47.6 38.1 57.2
     - corner of the transmit context SRAM
     - 914
     - V4.M5.AUX.2 250 (31.511, 52.368); V5.M6.AUX.2 245 on signal vias and 6 at the SRAM's edge
       (32.928, 48.000); M1.S.2 83 and LIG.S.4-5 81 in cells
   * - slice, 57.2 76.2 66.7 85.7
     - over the descriptor SRAM
     - 224
     - V4.M5.AUX.2 176 on the SRAM's M4 to M5 vias (64.103, 82.836); V5.M6.AUX.2 45, 17 of them at
       or over the SRAM (57.840, 81.984)

Cause and fix
-------------

The deck's V7.M8.AUX.2 wants each V7 cut exactly as wide as the M8 wire above it. Under a 2 um M8
strap every cut breaks it, so the rule counts the grid's V7 cuts: in each window above, the count
of V7 cuts of the grid equals the count of V7.M8.AUX.2 markers exactly (497, 856, 756, 1,064 and
63), and the same holds for V6.M7.AUX.2 and the V6 cuts. The top's M7 to M8 connection had no cut
pitch, unlike its M4 to M7 and M8 to M9 connections, so each crossing of an M7 and an M8 strap
got 26 by 7 = 182 cuts at the minimum pitch. The grid (``flow/scripts/top_grid.tcl``) now
connects M7 to M8 at a cut pitch of 0.156 um, twice the minimum, in the top's grid and in the
slices' grid, which gives 13 by 4 = 52 cuts a crossing.

The top's floorplan of the signed-off build was given the old and the new grid script alone, and
written as DEF. The old script gives exactly the special nets of the signed-off DEF. The new one
gives the same straps and via places, and differs only in the V7 array.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - V7 cuts in the die
     - 1,302,392
     - 372,112
   * - V7 cuts in the 403 sampled windows with markers
     - 196,089
     - 56,011
   * - the flow's deck on a grid-only window of slice 7 (464.8 247.7 474.7 257.6), V7.M8.AUX.2
     - 856
     - 251
   * - the same on the spine's window (385.7 158.5 395.6 168.4), V7.M8.AUX.2
     - 497
     - 144
   * - expected V7.M8.AUX.2 markers on sign-off's draw of run 034
     - 194,894
     - about 55,700
   * - expected unjudged markers at the top
     - 350,702
     - about 211,500

The flow's deck ran only as an analysis, on 10 um windows of the grid-only layouts, and found
no other rule changed. Both windows also show V7.W.1 and V8.W.1 markers, but all of them lie on
the window's clipped edge.

Drop and routing
----------------

The straps are unchanged, so routing resources and the router's input are unchanged too. Each V7
cut counts 8.2 ohm in sign-off's drop analysis, so a crossing's array rises from 0.045 to
0.158 ohm. Sign-off's segment currents of run 034 put at most 6.1 mA through one VDD_RING array
and 5.2 mA through one VSS array (both over the slices), and 0.19 mA through the spine's VDD
arrays, which bounds the rise at 0.69 mV (0.10%), 0.59 mV (0.08%) and 0.02 mV.

To measure it, the signed-off top's DEF was copied with the new V7 array in place of the old one
(its only change, at all 7,156 crossings), and sign-off's power and drop checks ran on it alone
(``signoff run signoff/rcm_top.toml --only power,ir -j 3 --out <own folder>``, with the build's
other files as signed off). That is no sign-off. The rebuilt top gets its own figure from
sign-off's whole run. The worst VDD_RING point moves from slice 4 to slice 0, 0.07% higher.

.. code-block:: text

   PASS  power        3 of 3 items passed, 494 s
   PASS  ir           3 of 3 items passed, 1021 s
   drop/VDD       1.4829 % (at most 2), 10.4 mV at clkbuf_leaf_70_clk (5.859, 148.23)
   drop/VDD_RING  1.6687 % (at most 2), 11.7 mV at u_slice0 (76.77, 76.264)
   drop/VSS       1.7336 % (at most 2), 12.1 mV at input311 (1.512, 147.96)

.. list-table::
   :header-rows: 1

   * - supply
     - run 034 (%)
     - new V7 arrays (%)
     - limit (%)
   * - VDD
     - 1.47
     - 1.48
     - 2.0
   * - VDD_RING
     - 1.60
     - 1.67
     - 2.0
   * - VSS
     - 1.72
     - 1.73
     - 2.0

What stays
----------

- V6.M7.AUX.2 over the slices: the M6 to M7 arrays meet the slices' supply pins, and single ones
  carry up to 5.3 mA. At twice the pitch (about 8 cuts instead of 28) one would add up to 3.9 mV
  (0.55%) of drop, so they stay dense. In the spine the M4 to M7 stacks share the pitch with V4.
- V2.M3.AUX.2 and V3.M4.AUX.2 in the spine: two V2 cuts join each rail to an M3 strap. One cut
  would halve these markers but double the vias' resistance under the spine's cells, where the
  worst VSS drop of run 034 lies.
- The slice's grid (V4.M5.AUX.2, V2.M3.AUX.2 and V5.M6.AUX.2, 15,970 markers at the slice and
  44,732 at the top): the M2 to M5 stacks under 0.12 um M5 straps and the SRAMs' M4 to M5 vias,
  as in a stock block's grid. Fewer cuts would raise the slice's drop (0.27% in run 029, against
  its share of 0.4%), whose worst points are the SRAMs fed through these M4 to M5 vias, and every
  slice would have to be rebuilt, so the slice's grid is unchanged.
- The router's vias and wires (V5.M6.AUX.2 on signal vias, M4.S.5 and M5.S.5) and the kit's
  cells (M1.S.2, LIG.S.4-5, GATE.S.1, V0.S.1, LIG.LISD.S.7), as in any stock block.

Not run
-------

No whole drc run was made on a layout with the new grid, and the drop was measured on the
signed-off layout with only its V7 arrays changed, not on a rebuilt one. The expected counts
above are the cut counts' ratio applied to run 034's markers.

The second draw of windows (run 037) sorts alike. Of the top's 364,788 markers, 244,846 lie on
the top's grid (196,919 of them in V7.M8.AUX.2) and 48,376 on the slices' grid. Of the slice's
30,198, 16,074 lie on its grid. Every marker of both draws lies on some shape of its rule's
layers.
