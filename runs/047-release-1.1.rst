Release 1.1: make signoff and make handoff on a clean clone of b0feef1
======================================================================

``make signoff`` ran on a clean clone of commit b0feef1 with an empty build folder (flow 6 threads,
sign-off 10 for the slice and 11 for the ECO top, own scripts 4 beside them), then ``make
handoff``. All 23 steps passed in 3,587 s (60 minutes); the hand-off wrote 31 files with
MANIFEST.txt in 46 s.

.. code-block:: text

   build                  PASS    222 s
   eco-start              PASS      2 s   (1.0 rebuilt equal to run 041; the changed checksum found)
   eco                    PASS     56 s
   signoff-rcm_slice      PASS    837 s   SIGNOFF PASS rcm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-rcm_top_eco    PASS   2000 s   SIGNOFF PASS rcm_top_reset_isolation: 31 passed; not applicable: antenna, rebuilt, faults
   check-floorplan-slice, -top, -final, check-upf-eco, measure-slice                        PASS
   equiv-rcm_slice (14 s), equiv-rcm_top_eco (10 s, EQUIVALENT), equiv-bad-rcm_top_eco (36 s) PASS
   scansim (slice, top), fourstate, bistsim, offsim (1474 s), reset (36 s), sims-bad-cases    PASS
   flat-timing (135 s), measure-top (6 s), check-handoff-sta (329 s, 12 sessions within 2 ps) PASS
   == make signoff: 23 passed, 0 failed

Both release runs compared their figures with ``runs/signoff.csv`` (record 20 of 20 at the slice,
21 of 21 at the ECO top) and found the goals met (slice 3 of 3, ECO top 11 of 11). The ECO top's
figures equal those of run 044: 30,663 cells after synthesis, 293,714 for all levels, 12 cells
added, none removed, resized or moved, 16 nets rerouted, setup +27.0 ps (func SS), hold +7.8 ps
(func_off FF), 331.95 mW. The slice: setup +29.6 ps, hold +8.1 ps, 40.58 mW. Flat timing: setup
+29.3 ps at SS, hold +8.2 ps at FF, port setup +21.2 ps. Summed drop at 1.25 x workload: 1.66%
VDD, 2.43% VDD_RING, 2.39% VSS. The reset checks passed, and their three bad cases
(reset_before_eco, reset_two_edges, reset_late_capture) failed as they should.

This machine ran the whole release in 60 minutes, against 125 for run 045 on another machine of
the same kind with the same thread counts.
