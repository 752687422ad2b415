CI on the release design
========================

``bash .ci/run`` (which calls ``make ci``) ran twice with an empty HOME in clean clones:

- On de07a93, the release commit, with CI_FLOW_THREADS=4 and CI_CHECK_THREADS=4, beside the
  release run of run 041: 19 steps passed, none failed, no listed miss, in 33 minutes 33 seconds.
- On 182aabf (de07a93 with documents and pictures only), alone on the machine with the default
  threads (flow 6, function checks 4): 19 steps passed, none failed, no listed miss, in
  19 minutes 51 seconds.

The steps of the second run, with their seconds:

.. code-block:: text

   model-tests 6, measure-cases 2, slice-flow 231, slice-views 19, top-flow 237,
   slice-early 351, top-early 253, slice-floorplan 3, top-floorplan 5, upf 9, upf-cases 0,
   bumps 1, slice-result 0, top-result 1, slice-equivalence 24, top-equivalence 20,
   equivalence-bad-cases 24, rcm_slice-function 0, rcm_top-function 0
   listed misses: 0
   19 passed, 0 failed

The function checks (sign-off's lock, design, bench, coverage and mutants at both levels) run in
the background beside the flow, so their time falls inside the steps above. The new steps upf and
upf-cases hold the final top netlist to the UPF and find the bypassed clamp of the bad case.
