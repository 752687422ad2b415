The 1.4 GHz grade's top: whole sign-off, recorded
==================================================

``signoff run signoff/rcm_top_1400.toml -j 11 --record`` on the top of run 049's last build
(attempt I, commit ff70bd1's flow; the ECO stage and grid of 1c2e5d4), after the slice's recorded
run (run 050) on the same slice, 37 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 120 s
   PASS  crossings    9 of 9 items passed, 195 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  slack        69 of 69 items passed, 412 s
   PASS  power        3 of 3 items passed, 562 s
   PASS  lvs          7 of 7 items passed, 744 s
   PASS  ir           3 of 3 items passed, 758 s
   PASS  mutants      2 of 2 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 2199 s
           note: the deck ran on 413 of the die's 2065 windows; --seed draws others
           note: 212403 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcm_top_1400: 30 passed; not applicable: antenna, rebuilt, faults, record

Every other check passed too: lock, design, bench (14 of 14), coverage, gatesim (22 of 22), size,
equiv, rtl, structure, placement, macros, grid, routing, corners, parasitics, electrical, clocks,
sdc, constrained and exceptions.

.. csv-table::
   :header: figure, release 1.1 (runs 044 and 047), 1.4 GHz grade (this run)

   period, 833 ps, 714 ps
   "top's cells, synthesized", "30,663", "30,419"
   setup slack, +27.0 ps, +2.1 ps
   hold slack, +7.8 ps, +5.8 ps
   power at TT, 331.95 mW, 388.29 mW
   "static drop of the top (VDD, VDD_RING, VSS)", "1.32%, 1.67%, 1.64%", "1.60%, 1.95%, 1.92%"
   unjudged drc markers, "208,382", "212,403"
   mutant survivors, "6, 26, 100, 107", "6, 26, 100, 107"

The slack is thin: the worst setup path, from slice 7's configuration response through its clamp
to the context access register u_ctx_access.cfg_req_data[12] (func and mbist at SS), ends 2.1 ps
above zero, and the record holds it within 2% of the period. The drop on VDD_RING (1.95%)
is within 0.05 points of the top's 2.0%, as the plan estimated.
