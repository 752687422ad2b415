Top spine, grid and first placement
===================================

The top was placed on the slice's views (133.38 x 133.38 um) with its own netlist of six
scan chains (run 009). The slices take M1 to M6 over themselves, so every east-west wire of
the top runs in the spine on M2, M4 and M6, and the plan's finding R5 is judged by the global
route of the spine.

At the planned 50 um the die was 583.5 x 336.8 um. After the tree the global router left
2,129 tracks over its reserved capacity (the platform keeps 25% of every layer back), on
2,076 gcell edges in the middle third of the spine, on M2, M4 and M6. A spine of 60 um cut
that to a few hundred. The congestion map of that run (``runs/img/top_congestion_stacks.png``)
then showed the rest standing in thin columns across the spine, at the x of the M7 straps:
the grid took a via stack from every rail to every VDD and VSS strap on M7, and each stack's
pads close two M4 tracks and one M6 track at every row. Fewer M7 straps moved the overflow
but kept it at the columns.

The grid was rebuilt so that no stack crosses the spine's rows. The rails rise through narrow
M3 straps (0.09 um, every 5.4 um) to two pairs of M4 straps along the spine, and only those
meet the M7 straps. The slices get their own M7 straps (VDD_RING and VSS every 10.8 um) from a
grid of their own, which joins their M6 pins to the M8 bands, and the spine keeps a VDD and
VSS pair every 21.6 um. With the columns gone, placement density decided the rest: 0.3 spread
the spine's middle best but lost 67 ps at placement, 0.4 kept slack but left 16 tracks over,
and 0.35 was taken.

.. list-table::
   :header-rows: 1

   * - run
     - spine, grid, density
     - placed WNS (ps)
     - global route over capacity (tracks)
     - router violations
     - routed WNS / hold (ps)
   * - 015
     - 50 um, stacks to M7 at 21.6 um, 0.4
     - -157 (no repair after placement)
     - 2,129 (after the tree)
     - not routed
     - -49 / +10 after the tree
   * - 016
     - 60 um, stacks to M7 at 21.6 um, 0.4
     - +21.5
     - 1,199
     - 0
     - -1.1 / +4.9
   * - 017, 018
     - 60 um, M3 and M4 straps, 0.35
     - -12.6
     - 5
     - 0
     - +12.4 / +10.5

Placed slack is taken after setup repair with ideal clocks, at SS, with scan flops, clock
gates, 5% OCV and 25 ps of uncertainty; routed slack is the flow's estimate at global route
with both corners loaded. The slice views changed between runs 016 and 017 (from the placed
slice to the routed one), which moves the top's slack into the slices by tens of ps. In run
017 the five edges left over are one track each, in the spine's middle, and all of them have
free tracks; the detailed route has no violation. The early sign-off run on the placed DEF of
run 017 passed lock, placement, exceptions, constrained and sdc.

The die is 583.52 x 346.76 um (1.68:1), with 10 um channels (9.90 to 10.08 after the slices
were put on track). The placed top has 33,395 cells (SLVT 5.6%); through routing it grows to
42,887, mostly hold and repair buffers. The tree of clk reaches 10,687 sinks at 269 to 445 ps.

Two paths of the top's RTL missed at the first placement and were given to its author: ports
w_db_data and w_fetch_ready drive counters in the host interface through several levels of
logic with no port register. Repair closed both at run 017.
