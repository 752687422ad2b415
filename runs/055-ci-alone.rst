CI with the 1.4 GHz grade's steps, alone
=========================================

``env HOME= bash .ci/run`` on a clean clone of commit 1131bd4 (whose code is release 1.2's,
eb3766f), with CI's own thread counts (flow 6, checks 4): 33 steps passed, none failed, no listed
miss, in 22.0 minutes. Its first 6 minutes overlapped the end of run 053 (hand-off timing and
``make handoff``, one or two threads); nothing else ran beside it. That is within CI's 30-minute
aim; run 048, without the grade's steps, took 15 minutes.

.. code-block:: text

   -- grade-slice-flow passed (117 s)
   -- grade-top-place passed (68 s)
   -- grade-slice-early passed (176 s)
   -- grade-top-early passed (173 s)
   -- rcm_slice_1400-function passed, rcm_top_1400-function passed (lock, design, bench)
   33 passed, 0 failed
