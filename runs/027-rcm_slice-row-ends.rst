Slice drop at the row ends beside the SRAMs
===========================================

Sign-off's drop check on the slice of the fresh CI build (commit 48a9681) read 0.413% on VDD and
0.526% on VSS, against the slice's 0.4%. Its voltage tables put only four or five pins over the
limit, all within a micron of one clock buffer (clkbuf_1_0__f_clk, BUFx16f, 0.037 mW) at the east
end of the rows west of the descriptor SRAM; every other pin dropped less than 2.1 mV (0.3%).

Cause: the M1 and M2 rails are 18 nm wide, about 28 ohm/um together, and reach the M5 straps
only through the via stacks under each strap. The straps stood at an offset of 1.35 um with a
pitch of 2.7 um, and the rows stopped 2.16 um short of each SRAM. West of the descriptor SRAM and
the receive context SRAM the last strap pair of a row lay 2.2 to 2.5 um before the row's end, so
the end of the row was fed from one side only; 53 uA of the clock buffer over that length gives
about 3 mV.

Fix (commit 40b8335): the M5 straps at an offset of 0.714 um and the rows' halo at 1.89 um. A
strap pair then stands 0.3 to 0.6 um inside each row end beside an SRAM, on both sides of the
descriptor SRAM and on the inner sides of both context SRAMs. The via stacks at those row ends
were seen in the routed DEF.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst pin
   * - 48a9681 (offset 1.35 um, halo 2.16 um)
     - 0.413%
     - 0.526%
     - clkbuf_1_0__f_clk beside the descriptor SRAM
   * - 40b8335 (offset 0.714 um, halo 1.89 um)
     - 0.274%
     - 0.274%
     - the context SRAMs' own pins

Both by ``signoff run signoff/rcm_slice.toml --only power,ir`` (power 40.7 and 40.6 mW). The
slice routed with no router violation, setup +22.6 ps and hold +7.9 ps in the flow, 65%
utilization after routing.
