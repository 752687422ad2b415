Release 1.3, revision A0's slice: whole sign-off, recorded and repeated
======================================================================

``signoff run signoff/rcm_slice_a0.toml --record`` on A0's slice of run 056 (build 2), at commit
9eba764, wrote the slice's figures to ``runs/signoff.csv``: SIGNOFF PASS, 29 passed, setup
+26.1 ps, hold +7.2 ps, 32,891 cells after synthesis (sign-off's count), 40.14 mW at TT, bench 1000
hits and 547 swaps per kcycle and a miss-to-fetch of 10 cycles, 63,684 timed endpoints.

The slice was then built again from the committed files on a new machine at commit b749ea8
(``make place-rcm_slice_a0 final-rcm_slice_a0 views-rcm_slice_a0 THREADS=6``): the flow's figures
came out as in run 056 (+23.4 ps setup, +6.9 ps hold). ``signoff run signoff/rcm_slice_a0.toml -j 8``
on that build, beside other runs, took 17 minutes, and its record check found every figure as
recorded:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  slack        54 of 54 items passed, 278 s
   PASS  bench        14 of 14 items passed, 726 s
   PASS  drc          3 of 3 items passed, 918 s
           note: the deck ran on 40 of the die's 196 windows; --seed draws others
           note: 31367 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 963 s
   PASS  ir           2 of 2 items passed, 971 s
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rcm_slice_a0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check holds the outline, ports, pins and pin order of release 1.1's routed slice. The
configuration gives the 342 spare cells no setting: with tied inputs and open outputs they drive
no compared point, and sign-off's equivalence check passed on the slice with them.

.. image:: img/slice_a0_spares.png

A0's slice (``make images-a``): each spare group with its 25 um reach.
