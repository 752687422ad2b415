CI of the release candidate
===========================

The test command (``make ci``, through ``.ci/run``) ran in a clean clone of commit d6b34d4 (the
design of run 029 with the widened bench) on this machine, flows on six threads and the function
checks on four each, in 47 minutes, and passed: 16 steps passed and one failed as a listed miss.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - model tests, measure cases
     - pass (2 s, 3 s)
   * - slice flow, slice views, top flow
     - pass (444 s, 48 s, 259 s)
   * - early sign-off, slice and top
     - pass (430 s, 370 s)
   * - floorplan checks, bump assignment, flow results
     - pass
   * - slice equivalence (own proof)
     - no answer after 1,191 s; listed in signoff/pending as equivalence_rcm_slice
   * - top equivalence, the bad cases
     - pass (30 s, 35 s)
   * - slice function: lock, design, bench, coverage, mutants
     - pass; mutants 30 of 30
   * - top function: lock, design, bench, coverage, mutants
     - pass; mutants 28 of 30 (93.3%)

The commits after d6b34d4 change run records, documents, the README and the pending list's
rows of whole runs, which CI does not read; pytest and the measure cases were rerun on them.
