CI with release 1.3's quick checks
==================================

``env HOME= bash .ci/run`` on a clean clone of commit d0d94e4, whose code is release 1.3's (the
commits after it change records and documents only), with CI's own thread counts (flow 6, checks
4): 41 steps passed, none failed, no listed miss, in 22.8 minutes, beside the last 35 minutes of
A1's whole sign-off (run 060, 6 threads) and A0's own checks (1 to 2 threads). That is within CI's
30-minute aim. An earlier run on commit b749ea8, before A1's ECO change, passed the same 41 steps in
27.7 minutes beside A0's builds and sign-offs.

Release 1.3's steps:

.. code-block:: text

   -- model-tests passed (25 s)           142 tests, with the GDS XOR's cases (a metal-only
                                          change passes; a cell moved by one site and a master
                                          swapped fail) and the spare, scan and reset net list tests
   -- revision-copies passed (1 s)        eco/revision_id and eco/async_reset apply
   -- a0-slice-place passed (48 s)        A0's slice through placement with its spare groups
   -- a0-slice-spares passed (2 s)        every cell within 25 um of a group on the placed DEF
   -- spares-cases passed (1 s)           the spare check's good case and bad cases
   -- a1-reset-netlists passed (14 s)     A0's slice and top and A1's top synthesized
   -- a1-reset-cases passed (44 s)        6 of 6 runs on A1's synthesized top; 3 of 3 cases fail
                                          on A0's
   -- rcm_top_a0-function passed (0 s)    sign-off's design and bench of A0 (ID 0x52434DA0;
   -- rcm_top_a1-function passed (0 s)    lock N/A without the lock), and of A1 (ID 0x52434DA1)
   41 passed, 0 failed
