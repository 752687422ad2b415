CI with the slice's equivalence proof passing
=============================================

The test command (``make ci``, through ``.ci/run`` with an empty HOME) ran in a clean clone of
commit 2cd53b3 on this machine, flows on six threads and the function checks on three each (beside
a four-thread bench run of the project's), and passed in 29 minutes (18:53 to 19:22): 17 steps
passed, none failed, no listed miss.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - model tests (now with the equivalence job's tests), measure cases
     - pass (4 s, 5 s)
   * - slice flow, slice views, top flow
     - pass (468 s, 22 s, 318 s); flow slack slice +22.6 / +7.9 ps, top +40.6 / +7.9 ps
   * - early sign-off, slice and top
     - pass (412 s, 395 s)
   * - floorplan checks, bump assignment, flow results
     - pass
   * - slice equivalence (own proof)
     - pass (30 s; the proof itself 21 to 39 s across runs)
   * - top equivalence, the bad cases
     - pass (22 s, 25 s)
   * - slice function: lock, design, bench, coverage, mutants
     - pass; mutants in 713 s
   * - top function: lock, design, bench, coverage, mutants
     - pass; mutants in 1,388 s

The routed netlists and DEFs of both levels are the same, apart from the DEF's header, as those of
the build that runs 029 and 034 signed off (compared with cmp), so the flow repeats exactly from
the committed files. The GDS files differ in their header's date.
