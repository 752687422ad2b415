Whole sign-off of the frozen RTL on a clean build
=================================================

A clean clone at commit 3100fd1 (RTL frozen at a2fd76d and 658f74d) was built from its committed
files to GDS at both levels, and each level got a whole sign-off run there, slice and top side by
side on four cores each. The slice took about 95 minutes and the top somewhat longer, most of it in
the bench's builds (the bench's faster build landed later, in e81d921).

The layouts as built by the flow:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - setup WNS (flow, SS)
     - hold WNS (flow, FF)
     - router violations
     - utilization
   * - rcm_slice
     - 38,537 (synthesis 32,894)
     - +26.3 ps
     - +9.1 ps
     - 0
     - 62.8% placed, 65.0% routed
   * - rcm_top
     - 44,975 of its own (synthesis 26,691)
     - +32.5 ps
     - +5.3 ps
     - 0
     - channels 9.90 to 10.08 um

Sign-off's verdicts, as far as the runs had come when this record was written (lock is N/A in a
clone with no locked folder beside it; CI has one):

.. code-block:: text

   rcm_slice  PASS placement grid size structure design lvs equiv crossings parasitics electrical
              PASS slack (54 of 54) corners power rtl macros routing coverage bench
              FAIL ir   drop/VDD: 0.413 % (at most 0.4), 2.89 mV at clkbuf_1_0__f_clk (55.458, 65.07)
                        drop/VSS: 0.52586 % (at most 0.4), 3.68 mV at clkbuf_1_0__f_clk (55.458, 65.34)
   rcm_top    PASS size placement structure design grid equiv macros lvs rtl power parasitics
              PASS electrical slack (69 of 69) corners crossings coverage bench routing exceptions
              PASS clocks constrained sdc
              ERROR ir  drop/VDD: power.sources: ['M9', 63.0, 166.38] lies on no wire of VDD

The slice's drop is worst at its clock root buffer beside the descriptor SRAM, where the M1 and M2
rails reach the M5 straps through single via stacks. Halving the strap pitch (run 014) took it
from 0.51% to 0.41%, short of the 0.4% share. The top's feed points came from a bump assignment
made before the core moved a row inside the die, so they missed the M9 straps. The assignment
and the feed points are regenerated from the routed top since (a234db7), and CI now holds the
committed assignment to the routed top.

The function checks of CI were run on the later bench in a third clone (ecbc0e3): bench and
coverage pass at both levels, and the slice's mutants reach 83.3% (25 of 30) against 85%. The
survivors are the stale-bit logic of other rings in rcm_prefetch, work1_room in rcm_handoff and
the receive write enable of rcm_swap.

Flat timing of the top with all eight slices (flow/scripts/flat_timing.tcl, sign-off's netlists
and parasitics of both levels) met setup in every mode (+16.4 ps at SS in func and mbist) and
missed hold at FF by 1.8 ps in func and mbist and 1.6 ps in shift, inside the slices, which the
slice alone meets by 8 to 10 ps. Clock insertion, flat: 471 ps to the latest clk register at SS
(at most 650) and 447 ps to the latest axi_clk register (at most 760). 149 drivers had no
parasitics in the flat read; that is not yet explained, and the check counts it as a failure.
