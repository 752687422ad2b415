CI with every delivered level routed
====================================

``env HOME= bash .ci/run`` on a clean clone of commit 4d0437f, alone on the machine, with CI's own
thread counts (each grade's flow 6, the function and early checks 3 each): 35 steps passed, none
failed, no listed miss, in 17.6 minutes (``real 17m34s``), within CI's 30-minute aim. The two
grades' flows, slice with its views and then top, ran through detailed routing and GDS in 2 to
6 minutes each (B0's slice ended at 00:24:51, B0's top at 00:26:54, the 1.4 GHz grade's slice and top
at 00:24:56 and 00:28:34, from 00:22:50); the function checks of B0 (coverage and mutants at both
levels) were the longest lane and ended at 00:40:18.

Steps:

.. code-block:: text

   -- model-tests passed (23 s)           158 tests, among them the flow check's cases (a
                                          routed DEF with an unrouted net, a DEF with no NETS
                                          section, one cut inside it, a missing DEF, a missing
                                          routing log), each failing
   -- measure-cases passed (1 s)
   -- revision-copies passed (1 s)        the B0 and 1.4 GHz copies apply
   -- b0-slice-flow passed                the four levels through detailed routing, in the
   -- b0-top-flow passed                  background beside the function checks
   -- 1400-slice-flow passed
   -- 1400-top-flow passed
   -- rcm_slice_b0-result passed (1 s)    setup +38.6 ps, hold +9.3 ps, 0 router violations,
                                          0 unrouted nets of 37,927
   -- rcm_top_b0-result passed (1 s)      +15.4, +4.0, 0, 0 of 59,124
   -- rcm_slice_1400-result passed (2 s)  +13.8, +9.3, 0, 0 of 39,280
   -- rcm_top_1400-result passed (1 s)    +16.9, +2.5, 0, 0 of 53,651
   -- b0-floorplan passed (11 s)
   -- 1400-floorplan passed (9 s)
   -- floorplan-cases passed (2 s)
   -- b0-spares passed (7 s)
   -- spares-cases passed (1 s)
   -- case-analysis passed (20 s)         the mended SDC pass; the released ones fail
   -- b0-upf passed (6 s)
   -- 1400-upf passed (8 s)
   -- upf-cases passed (1 s)
   -- rcm_top_b0-bumps passed (0 s)
   -- rcm_top_1400-bumps passed (1 s)
   -- rcm_slice_b0-early passed           sign-off's early checks on each placed DEF (sdc 29
   -- rcm_top_b0-early passed             and 38 items), in the background
   -- rcm_slice_1400-early passed
   -- rcm_top_1400-early passed
   -- rcm_slice_b0-equivalence passed (14 s)   proved; 36 spare flops beyond the RTL
   -- rcm_top_b0-equivalence passed (8 s)      proved; 102 spare flops beyond the RTL
   -- rcm_slice_1400-equivalence passed (11 s) proved
   -- rcm_top_1400-equivalence passed (9 s)    proved
   -- equivalence-bad-cases passed (38 s)      B0's slice with an output inverted, A1's RTL
                                               against B0's top netlist (first difference at
                                               n_axi_rdata[0], the ID), both 1.4 GHz netlists
                                               with an output inverted: all found unequal
   -- rcm_slice_b0-function passed        sign-off's lock (N/A without the lock), design, bench,
   -- rcm_top_b0-function passed          coverage and mutants; the 1.4 GHz grade's lock,
   -- rcm_slice_1400-function passed      design and bench
   -- rcm_top_1400-function passed
   listed misses: 0
   35 passed, 0 failed

The flow figures equal those of run 063's builds on another machine, level for level.

Repeated alone on a clean clone of commit df05bb8, after release 1.4's records, run records and
documents (no script or source changed): 35 of 35 passed, no listed miss, in 19.1 minutes
(``real 19m9s``), with the same flow figures. Again on commit f711e02, after the reset timing
reports and the top placement hooks were made to share their common parts: 35 of 35 in 19.6
minutes (``real 19m34s``), the same flow figures.

Not run in CI: sign-off's whole runs (power, IR drop, DRC, LVS, gate-level simulation, sign-off's
slack and the checks after it), coverage and mutants of the 1.4 GHz grade (its RTL differs from B0's
only in the revision bits and A1's reset), the project's simulations on the final netlists, release
1.0's layouts, A0, A1 and release 1.1's ECO top. ``make signoff`` runs all of these but the last
three, which run at their own commits.
