Top cell count
==============

The top was synthesized at commit 8bef136 with ``rcm_slice`` as a black box and the
top's functional constraints, on the same libraries and register policy as the slice.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of the top's own
     - 39,073
   * - registers
     - 10,265
   * - cell area
     - 5,736 um2
   * - estimated slack at 833 ps
     - -134 ps

The count is 30% over the plan's 30,000, and the top has no sizing parameter, so the
figure stands as it is. Synthesis also warned that scan_mode reaches the clock and reset
of flops in the register file and the synchronizers by two opposing ways (SV-265), and
that a register of the divided clock's own edge reads the divider (SV-258); both were
passed to the top's RTL.

The top's RTL was reworked after that. At commit 3a3ab23, with six scan chains of its own
and the AXI clock made by a clock gate, the top synthesizes to 26,147 cells of its own
(10,347 registers, 4,579 um2), 13% under the estimate, and the layout estimate misses
833 ps by 17 ps on the path from the core reset register to ``w_ret_ready`` (run 009).
