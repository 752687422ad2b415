CI on a fresh machine
=====================

The test command (``make ci``, through ``.ci/run``) ran in a clean clone of commit 48a9681 on a
machine with an empty build folder, flows on six threads and the function checks on four each.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - model tests, measure cases
     - pass
     - 3 s
   * - slice flow to GDS (synthesis included)
     - pass: setup +22 ps, no router violation
     - 318 s
   * - slice views (three corners, one session each)
     - pass
     - 41 s
   * - top flow to GDS
     - pass
     - 539 s
   * - early sign-off, slice and top
     - pass
     - 533 s and 452 s
   * - floorplan checks, bump assignment, flow results
     - pass
     - under 10 s
   * - slice equivalence (own proof)
     - no answer after 1,241 s (exit 2); listed in signoff/pending
     - 1,241 s
   * - top equivalence and the bad cases
     - pass
     - 28 s and 31 s
   * - slice function (lock, design, bench, coverage, mutants)
     - open: mutants 83.3% (25 of 30), then listed
     - about 15 min
   * - top function
     - fail: mutants 76.7% (23 of 30), not then listed
     - about 30 min

The top's mutant score had not been measured before this run. It was entered in signoff/pending
(commit db12144); the bench's later tests raised the slice's score to 30 of 30 (commits e57479c,
fe7595c). The whole run took 57 minutes.

The eight survivors of the top's draw: a stale bit of slice 3's prefetch, the reset value of one
bit of the transmit work port's data, the element count of slice 0's BIST on a second start, one
data bit of slice 6's receive work queue, the sequencer's power-down pulse from ON, receive work
room in slice 5 and the BIST control's start_seen.
