Slice cell count and CACHE_ENTRIES
==================================

The first synthesis of the whole slice RTL (commit 8bef136, with the working tree's slice
RTL of that hour) ran at the slow corner with LVT, SLVT and RVT cells, registers kept as
written and DFFHQx4 barred. The cache size was then varied on the same RTL to see how far
it moves the count.

.. list-table::
   :header-rows: 1

   * - CACHE_ENTRIES
     - cells
     - registers
     - area (um2, SRAMs included)
     - slack by synthesis's layout estimate (ps)
   * - 4
     - 22,360
     - 6,529
     - 8,022
     - +2
   * - 12
     - 27,638
     - 8,777
     - 9,109
     - -31
   * - 14
     - 29,590
     - 9,339
     - 9,400
     - 0

An entry costs between 700 and 980 cells, so 14 entries come nearest the planned 32,000,
and CACHE_ENTRIES was set to 14 once, in the slice RTL. The SLVT share was 5.3% of the
cells at 12 entries.

The RTL went on growing after that. At commit 41fa590 the 14-entry slice synthesizes to
32,440 cells (10,068 registers, 5,352 um2 of cells beside 4,411 um2 of SRAM by their
Liberty areas), with the estimate meeting 833 ps by 1 ps. The outline of the floorplan
is sized from that netlist (run 005).
