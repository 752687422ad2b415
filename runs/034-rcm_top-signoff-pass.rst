Whole sign-off of the top: SIGNOFF PASS
=======================================

In the clone of runs 029 and 033 (the build of commit 8175704, unchanged: the slice's whole run of
run 029 still under its sign-off folder, as the top's levels check needs), the top got a whole
sign-off run with ``--record`` on fourteen threads, from commit 691d2bf with the top's record row
taken out of the pending list (the same design; the commits after 8175704 change only records,
documents and the pending list). It ended in SIGNOFF PASS after 71 minutes:

.. code-block:: text

   signoff 1.6d: rcm_top (block, asap7)
   PASS  lock         2 of 2      PASS  routing      6 of 6
   PASS  size         2 of 2      PASS  exceptions   3 of 3
   PASS  placement    4 of 4      PASS  clocks      29 of 29
   PASS  structure    7 of 7      PASS  constrained 33 of 33
   PASS  design      14 of 14     PASS  sdc         38 of 38
   PASS  grid         9 of 9      PASS  ir           3 of 3
   PASS  equiv        6 of 6      PASS  mutants      2 of 2
   PASS  macros       7 of 7      PASS  lvs          7 of 7
   PASS  bench       14 of 14     PASS  drc          3 of 3     (4,258 s)
   PASS  rtl          6 of 6      PASS  levels       1 of 1
   PASS  crossings    8 of 8      PASS  goals        3 of 3
   PASS  coverage     3 of 3      N/A   rebuilt, frozen, antenna, faults, record
   PASS  parasitics   3 of 3
   PASS  electrical  25 of 25
   PASS  slack       69 of 69
   PASS  corners     17 of 17
   PASS  gatesim     22 of 22
   PASS  power        3 of 3
   SIGNOFF PASS rcm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run (19 of them written to ``runs/signoff.csv``):

* slack: setup +43.3 ps, hold +6.9 ps, 92,472 endpoints timed, 16 exceptions;
* static drop: 1.47% on VDD, 1.60% on VDD_RING, 1.72% on VSS (at most 2.0%, the bumps as sources);
* power 331.9 mW on the workload at TT, each slice counted with the 40.58 mW of its own run;
* mutants: 28 of 30 in the main draw (93.3%, at least 85) and 18 of 20 in the control draw (90%,
  at least 70). Survivors: 6 (the reset value of bit 37 of the first transmit work port's data),
  26 (the release push data in slice 5's hand-off room term), and in the control draw 100 (a stale
  bit of slice 0's live context) and 107 (the scoreboard's busy with pinned rings, slice 5);
* coverage 99.4% of lines and 99.1% of branches;
* levels: the slice's whole run says PASS on the same GDS and RTL; all levels together 289,734
  cells;
* drc: no marker in a judged rule on 413 of the die's 2,065 windows (the run's draw). 350,702
  markers lie in 15 rules that stock blocks break too, which the command does not judge (the most
  in V7.M8.AUX.2, 194,894, and in the via-to-metal rules V2 to V6, M1.S.2 and LIG.S.4-5).

The drc ended 4,258 s into the run. Its windows ran from the run's eleventh minute, beside the other
checks, on up to fourteen threads: about an hour, or some 2 minutes a window on a thread.
Together with run 029, both levels are signed off on the build of 8175704.
