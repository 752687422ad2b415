Release 1.2: make signoff of both speed grades and make handoff on a clean clone of eb3766f
===========================================================================================

``make signoff`` ran on a clean clone of commit eb3766f with an empty build folder (flow 6 threads,
sign-off 10 for a slice and 11 for a top, own scripts 4 beside them), then ``make handoff``. All 43
steps passed; both commands together took 139 minutes, the first 40 of them beside CI's run 054 on
3 threads. The hand-off wrote 31 files in build/handoff and 31 in build/handoff_1400, each with its
MANIFEST.txt.

.. code-block:: text

   build                  PASS    278 s
   eco-start              PASS      2 s   (release 1.0 rebuilt equal to run 041; the changed checksum found)
   eco                    PASS     67 s
   build-1400             PASS    404 s   (both grade levels; equal byte for byte to the layouts of runs 050 and 051)
   signoff-rcm_slice      PASS    859 s   SIGNOFF PASS rcm_slice: 29 passed
   signoff-rcm_top_eco    PASS   2299 s   SIGNOFF PASS rcm_top_reset_isolation: 31 passed
   (release 1.1's own scripts, flat timing, measure-top, check-handoff-sta: 19 steps)  PASS
   offsim-netlist         PASS    596 s   (one simulator thread; run 052)
   signoff-rcm_slice_1400 PASS    851 s   SIGNOFF PASS rcm_slice_1400: 30 passed; record 20 of 20, goals 3 of 3
   signoff-rcm_top_1400   PASS   2156 s   SIGNOFF PASS rcm_top_1400: 31 passed; record 21 of 21, goals 4 of 4
   check-floorplan-1400, check-floorplan-grade, check-upf-1400, measure-1400-slice          PASS
   equiv-rcm_slice_1400 (15 s), equiv-rcm_top_1400 (11 s), equiv-bad-rcm_top_1400 (46 s)   PASS
   scansim-1400 (slice 4, top 39), fourstate-1400 (12), bistsim-1400 (3 and 3),
   offsim-1400 (525 s, 25 and 10,679), reset-1400 (22, 3 bad cases failing), reset-timing-1400 PASS
   flat-timing-1400 (150 s), measure-1400-top (6 s), check-handoff-sta-1400 (740 s)          PASS
   == make signoff: 43 passed, 0 failed

Release 1.1's figures equal run 047's (slice setup +29.6 ps and hold +8.1 ps; ECO top +27.0 ps and
+7.8 ps, goals 11 of 11). The 1.4 GHz grade's equal runs 050 and 051: slice setup +10.1 ps, hold
+9.4 ps; top setup +2.1 ps, hold +5.8 ps. On the grade's netlists:

- flat timing at 714 ps: setup +5.3 ps at SS, hold +5.8 ps at FF, port setup +1.7 ps; insertion
  451.6 ps to clk registers and 423.1 ps to axi_clk registers at SS (caps 650 and 760 ps);
- slice utilization 63.4% placed and 65.1% routed; channels at most 10.08 um; SLVT 9.3% slice,
  20.3% top, 10.8% together (368,179 routed cells);
- summed static drop at 1.25 x workload: 2.00% VDD, 2.84% VDD_RING, 2.79% VSS (top 1.60%, 1.95%,
  1.92%; slice 0.32%);
- rst_n at SS on the final top: 194.7 ps to the farthest pass net, +39.5 ps through the clamps to
  scan_out, +74.2 ps to the registers; the slices' scan outputs to scan_out +1.5 ps at SS and
  +72.2 ps of hold at FF;
- hand-off timing: 21 sessions of both grade levels within 2 ps of sign-off. The grade's hand-off
  SDC sets 357.0, 285.6 and 642.6 ps outside on the west, east and AXI ports and 357.0 ps on scan,
  as the integration notes' tables give them (read from rcm_top_func.sdc of that build).
