CI with the 1.4 GHz grade's steps, beside other runs
=====================================================

``env HOME= bash .ci/run`` on a clean clone of commit b698f97 (``make ci``), with the flow on 2
threads and the checks on 1 (``CI_FLOW_THREADS=2 CI_CHECK_THREADS=1``), while the grade top's
recorded sign-off (run 051, 11 threads) and then release 1.2's release run (run 053, up to 15
threads) ran on the same machine: 33 steps passed, none failed, no listed miss, in 43.5 minutes.

The grade's new steps and their times under that load:

.. code-block:: text

   -- grade-slice-flow passed (197 s)        slice routed with its views
   -- grade-top-place passed (146 s)         top through placement
   -- grade-slice-early passed (369 s)       signoff run signoff/rcm_slice_1400.toml --early
   -- grade-top-early passed (429 s)         signoff run signoff/rcm_top_1400.toml --early
   -- rcm_slice_1400-function passed (0 s)   --only lock,design,bench (run in the background)
   -- rcm_top_1400-function passed (0 s)     --only lock,design,bench (run in the background)
   33 passed, 0 failed

This run shows that CI passes with the grade's steps; it was not timed alone, so whether CI stays
within its 30-minute aim on 6 + 4 threads is not shown here (run 048, without the grade's steps,
took 15 minutes alone).
