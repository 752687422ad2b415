Slice utilization and SLVT share, placed and final
==================================================

The slice's own targets were measured on the DEFs of runs 005 (placed) and 008 (final) with
``make measure-slice``, at commit 94a6df6. Utilization counts cells, taps and SRAMs over the
rows' outline, which is the core of 131.22 x 131.22 um (17,219 um2); fill and decap cells are
left out.

.. list-table::
   :header-rows: 1

   * - layout
     - cells (um2)
     - SRAMs (um2)
     - taps (um2)
     - utilization
   * - placed
     - 6,195
     - 4,517
     - 69
     - 62.6%
   * - final
     - 6,520
     - 4,517
     - 69
     - 64.5%

The target is 63% within 3 points, and both layouts meet it. The tree and the hold and timing
repair after placement added 325 um2 of cells, 1.9 points.

The final slice has 811 SLVT, 1,912 LVT and 35,217 RVT cells, so SLVT is 2.1% of its 37,940
cells against the 32% cap. The share together with the top is measured from the top's final
DEF, which does not exist yet. With the top's placed DEF in its place, the top's own cells
were 5.3% SLVT and the whole design, eight slices and the top, 2.4%. The channels of that
placed top are 9.90 to 10.08 um, within 12 um.

Not measured yet: the top's channels and SLVT share on its final DEF, flat timing and
insertion, which need the routed top and sign-off's parasitics of both levels, and the summed
static drop, which needs both levels' sign-off reports.
