Top channels and SLVT share on the routed top
=============================================

The top's first routed database (detailed route and fill, before the final stage) was written
to a scratch DEF and measured with the channel and SLVT checks of ``make measure-top``,
together with the slice rebuilt at commit a6dd0b6. The final DEF of the top did not exist yet.

All 18 channels lie between 9.90 and 10.08 um against the 12 um cap: 9.90 to 10.04 um between
the columns, 10.08 um at the west edge, 9.93 um at the east edge and 10.00 um at the north and
south edges. The slices are fixed before placement, so these are the final figures unless the
outline changes.

.. list-table::
   :header-rows: 1

   * - level
     - SLVT
     - LVT
     - RVT
     - cells
     - SLVT share
   * - rcm_slice, final
     - 745
     - 2,027
     - 35,704
     - 38,476
     - 1.9%
   * - rcm_top, routed
     - 5,498
     - 4,671
     - 34,383
     - 44,552
     - 12.3%
   * - eight slices and the top
     - 11,458
     - 20,887
     - 320,015
     - 352,360
     - 3.3%

The cap is 32% at each level and together, so all three pass. The top's share rose from 5.3%
placed to 12.3% routed, mostly from the SLVT clock tree and repair buffers. The rebuilt slice
measures 63.1% utilization placed and 64.9% final, within 63% and 3 points.

Not run yet: flat timing and insertion, which need sign-off's netlist and parasitics of the
routed top, and the summed static drop, which needs both levels' sign-off reports.
