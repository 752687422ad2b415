Release 1.1: make signoff and make handoff on a clean clone
===========================================================

Commit 3ce49ac was not kept in the repository's history, so this run no longer names a release;
run 047 repeats it on a clean clone of a commit of this history.

``make signoff`` ran on a clean clone of commit 3ce49ac with an empty build folder (flow 6 threads,
sign-off 10 for the slice and 11 for the ECO top, own scripts 4 beside them), then ``make
handoff``. All 23 steps passed in 7,519 s (125 minutes); the hand-off wrote 31 files with
MANIFEST.txt in 89 s.

.. code-block:: text

   build                  PASS    504 s
   eco-start              PASS      6 s   (1.0 rebuilt equal to run 041; the changed checksum found)
   eco                    PASS    176 s
   signoff-rcm_slice      PASS   1746 s   SIGNOFF PASS rcm_slice: 29 passed
   signoff-rcm_top_eco    PASS   4163 s   SIGNOFF PASS rcm_top_reset_isolation: 31 passed
   check-upf-eco, equiv-rcm_slice, equiv-rcm_top_eco, equiv-bad-rcm_top_eco   PASS
   scansim (slice, top), fourstate, bistsim, offsim (1389 s), reset (22 of 22, 3 bad cases fail)  PASS
   flat-timing PASS, measure-top PASS (1.66 / 2.43 / 2.39%), check-handoff-sta PASS (12 sessions within 2 ps)
   == make signoff: 23 passed, 0 failed

Both release runs compared their figures with ``runs/signoff.csv`` (record 20 of 20 at the slice,
21 of 21 at the ECO top) and found the ECO's goals met (11 of 11). The ECO top's figures equal run
044's: setup +27.0 ps, hold +7.8 ps, 331.95 mW, 12 cells added, none moved, 16 nets rerouted. The
mutant survivors are 1.0's four. Not applicable: antenna (the kit has no rules), rebuilt and faults.
