Top clock tree and final layout
===============================

The top's tree starts at the clk pin in the middle of the west edge and reaches the top's
10,246 registers, the clock gates of its queues, the divider's clock gate for axi_clk and the
slices' gate, behind which the eight slice clock pins sit, one in the middle of each slice's
spine edge. It was built with the wires priced as M5 (the platform's clock estimate is 51 ohm/um,
the layers that the tree takes along the spine 12 to 20) and with SLVT buffers, as in the slices.
The port budgets were then set again from the registers' mean arrival and the layout repaired
at both corners (commit 2f32aa2, the floorplan and placement of run 017).

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival at SS (ps, midway between early and late)
   * - the top's clk registers
     - 400 to 445
   * - axi_clk registers, behind the divider's gate
     - 404 to 466
   * - slice clock pins
     - 265 to 296

The slices' views put 163 to 251 ps between their clock pin and their registers, so the
slices' registers sit at about 430 to 550 ps. Every register is inside the insertion cap of
650 ps, and those behind the divider inside 760 ps; the flat measurement of the whole die is
the project's own check (flow/measure.mk). The top's registers lie within 25 ps of their mean,
so the port registers stay near the arrival that the port budgets count from.

The final layout has 42,887 cells (SLVT 9.5%) and routes with no violation. Sign-off's slack
and electrical checks (``signoff run --only slack,electrical``) passed all 69 slack items and
25 electrical items, over func, func_off, shift and mbist at SS, TT and FF, with extracted
parasitics and the slices timed by their Liberty views.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - placed (run 017)
     - -12.6
     - -36
     - +5.8
   * - routed, global-route estimate (run 018)
     - +12.4
     - 0
     - +10.5
   * - final, the flow's extraction at SS and FF
     - +49.9
     - 0
     - +7.7
   * - sign-off, every mode and corner
     - +54.0
     - 0
     - +6.8

Not run here: the drop (sign-off's ir needs the bumps of flow/rcm_top/bumps.csv as its power
sources), the flat timing across both levels, and the rest of sign-off.
