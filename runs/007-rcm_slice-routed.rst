Slice routed to GDS, and the early sign-off
===========================================

The slice of run 006 was routed to M6 with the flow's default settings (commit d27f139,
RTL 0acea70): global route with timing repair, detailed route, fill, and the GDS merge.
Global route ended with 15 gcell edges over the adjusted capacity by 16 tracks in all, each
with free tracks left, and the detailed router cleared its 4,095 first-pass violations to
none. The whole route stage took under ten minutes on six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - cells
   * - tree built (run 006)
     - +23.7
     - 0
     - +10.0
     - 64%
     - 36,684
   * - global route
     - +25.1
     - 0
     - +10.2
     - 65%
     - 37,940
   * - final, extracted
     - +36.8
     - 0
     - +4.0
     - 65%
     - 37,940

Signal wires by layer: M2 42,103 um, M3 85,599 um, M4 63,343 um, M5 66,847 um and M6
38,072 um, none above. The final figures come from the flow's own extraction, read at the
slow and fast corners with the flow's constraints. The SLVT share is 2.1% of the cells.
The floorplan check passes on the placed and on the routed slice (four chains of 2,517,
pins, SRAMs and keep-outs as planned); on the routed slice it first failed because the
repair had put a clock inverter (CKINVDCx16) into the scan_en tree, which the check now
follows like any inverter.

The early sign-off on the placed DEF passed lock, placement (taps), exceptions, constrained
and sdc in every mode and corner, with 63,972 timed endpoints and 5 exceptions, each on an
input that the modes hold by case analysis.

The views for the top were written again from the routed slice with its extracted
parasitics and propagated clock: the clock pin has 9.4 fF and a clock tree path of 183 to
228 ps at the slow corner.
