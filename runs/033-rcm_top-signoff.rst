Whole sign-off of the top: every finished check passed, drc unfinished
=====================================================================

In the clone of run 029 (commit 8175704; the top built there after the slice's views, flow slack
+40.6 ps setup and +7.9 ps hold, no router violation, the bump assignment unchanged), the top got
a whole sign-off run with ``--record`` on four threads, from efcffbe (the same design, with the
slice's record committed). After 56 minutes every check that had finished had passed:

.. code-block:: text

   signoff 1.6d: rcm_top (block, asap7)
   PASS  lock         2 of 2      PASS  coverage     3 of 3
   PASS  placement    4 of 4      PASS  parasitics   3 of 3
   PASS  size         2 of 2      PASS  electrical  25 of 25
   PASS  structure    7 of 7      PASS  slack       69 of 69
   PASS  design      14 of 14     PASS  corners     17 of 17
   PASS  grid         9 of 9      PASS  routing      6 of 6
   PASS  crossings    8 of 8      PASS  ir           3 of 3
   PASS  rtl          6 of 6      PASS  exceptions   3 of 3
   PASS  equiv        6 of 6      PASS  clocks      29 of 29
   PASS  macros       7 of 7      PASS  constrained 33 of 33
   PASS  power        3 of 3      PASS  sdc         38 of 38
   PASS  lvs          7 of 7      PASS  gatesim     22 of 22
   PASS  bench       14 of 14     N/A   rebuilt, frozen, antenna

Not finished when the session had to end, and so not judged here:

* drc, which checks the top on a fifth of its 10 um windows (413 windows of cut GDS, each holding
  the slices' layout). It had run about 100 of them on the run's four threads when the run was
  stopped after 95 minutes, about 2.8 minutes a window on a thread, so the whole check would take
  about five hours on four threads, or about an hour and a half on fourteen.
* mutants, starved of threads by drc; CI's run of the same bench and design (run 032) caught 28
  of 30 (93.3%, at least 85).
* levels, goals and record, which come last; the record of the top's figures was therefore not
  written, and rcm_top:record stays in the pending list.

Figures from the finished checks and a ``--only`` run on the same build: power 7.22 mW for the
top's own cells with each slice at the 40.58 mW of its own run; static drop 1.47% on VDD, 1.60% on
VDD_RING and 1.72% on VSS (at most 2.0% each, the bumps of flow/rcm_top/bumps.csv as sources);
sign-off slack +43.3 ps setup and +6.9 ps hold. The top is not signed off until a whole run
finishes with drc.
