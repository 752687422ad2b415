The 1.4 GHz grade's slice: whole sign-off, recorded
====================================================

``signoff run signoff/rcm_slice_1400.toml -j 5 --record`` on the slice of run 049 (commit 12dbf83,
beside other runs), 31 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 99 s
   PASS  bench        14 of 14 items passed, 408 s
   PASS  coverage     3 of 3 items passed, 738 s
   PASS  slack        54 of 54 items passed, 755 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  drc          3 of 3 items passed, 1415 s
           note: the deck ran on 40 of the die's 196 windows; --seed draws others
           note: 31393 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 1598 s
   SIGNOFF PASS rcm_slice_1400: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv``: 34,442 cells after synthesis (sign-off's count), setup +10.1 ps,
hold +9.4 ps, 47.41 mW at TT (1.2 GHz: 40.58 mW), bench 1000 hits and 547 swaps per kcycle and a
miss-to-fetch of 10 cycles, 63,684 timed endpoints. The frozen check holds the
outline, pins and pin order of the 1.2 GHz grade's routed slice. One mutant of the control draw
survives (107, rcm_swap.sv line 138), as one of release 1.1's slice control draw did.

.. image:: img/slice_1400_routed.png

The grade's routed slice (``make images-1400``).
