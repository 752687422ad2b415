Slice power grid: M5 strap pitch
================================

The full sign-off run of the slice (on the layout of run 008) measured the static drop at the
power of the workload, 40.6 mW with the SRAMs' 17 mW, fed from the slice's M6 straps as its
pins. The slice's share of the drop is 0.4%::

    VDD  Worstcase IR drop: 3.58e-03 V  Percentage drop: 0.51 %
    VSS  Percentage drop: 0.65 %

The worst points were a large clock buffer at the east end of a row beside the descriptor
SRAM's halo, and the two context SRAMs. The currents were largest in the M5 to M6 vias over
the SRAMs (0.6 mA each). Each M1/M2 rail reaches the M5 straps through one stack of small vias
where it crosses a strap, so with a strap pair every 5.4 um a row's cells share few stacks,
and a row end beside a macro is fed from one side.

The M5 pitch was halved to 2.7 um, with the M6 straps and pins left at 5.4 um. The same
instance powers (those of the sign-off run, matched by name to 39.6 of the 40.6 mW) were then
applied to the new layout with the sign-off's own drop script, as an estimate before the next
whole run.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - VDD drop
     - VSS drop
     - final WNS (ps)
     - final hold (ps)
     - router violations
     - global route overflow (adjusted)
   * - 5.4 um (run 013)
     - 0.51%
     - 0.65%
     - +20.5
     - +7.3
     - 0
     - 19 tracks on 19 edges
   * - 2.7 um (run 014)
     - 0.29%
     - 0.36%
     - +36.2
     - +8.1
     - 0
     - 31 tracks on 30 edges

The VSS figure leaves little room under 0.4%, and it is an estimate until a whole sign-off run
measures it on this layout. Its worst point is still the clock buffer at the row end beside the
descriptor SRAM, at (55.1, 56.2) um.

Sign-off's slack on the new layout passed all 54 items, with +35.4 ps of setup and +8.4 ps of
hold over the three modes at SS, TT and FF.

The rebuilt slice, stage by stage (all at SS and FF with the flow's constraints, placement and
global route on estimated wires, final on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - cells
     - SLVT
   * - placed
     - +49.9
     - 0
     - +5.3
     - 63.3%
     - 35,933
     - 2.6%
   * - tree (insertion 191 to 210 ps, skew 19 ps)
     - +13.5
     - 0
     - +10.0
     - 64%
     - 37,134
     - 1.6%
   * - global route
     - +24.1
     - 0
     - +10.2
     - 65%
     - 38,278
     - 1.6%
   * - final
     - +36.2
     - 0
     - +8.1
     - 64.7%
     - 38,278
     - 1.6%
