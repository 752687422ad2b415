Whole sign-off of the ECO top, recorded
=======================================

The commits named below (c020ab7, 2a2f389) were not kept in the repository's history; the same
files stand in commits c61b91d to a3b5e91, and run 047 repeats this sign-off as a release run on a
commit of this history, comparing its figures with the record written here.

``signoff run signoff/rcm_top_reset_isolation.toml -j 12 --record`` ran on the build of run 043
(commit c020ab7, with the bench patch of 2a2f389 applied by ``make eco-copy``), after a whole run of
the slice on the same build (``signoff run signoff/rcm_slice.toml -j 8``, 38 minutes:
``SIGNOFF PASS rcm_slice: 29 passed``, its record compared). The slice's run was needed again
because make had rewritten the slice's GDS at 03:32 with new time stamps, and sign-off finds a
block's own run by its GDS's digest. The ECO run took 77 minutes, drc 74 of them.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 343 s
   PASS  crossings    9 of 9 items passed, 535 s
   PASS  slack        69 of 69 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 4429 s
           note: 208382 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcm_top_reset_isolation: 30 passed; not applicable: antenna, rebuilt, faults, record

Every other check passed too: lock, design, bench (14 of 14 with the patched bench), coverage,
gatesim (22 of 22), size, equiv (with the resynthesized patched RTL), rtl, structure, placement,
macros, grid, routing, power, ir, lvs, corners, parasitics, electrical, clocks, sdc, constrained
and exceptions.

=======================  ====================  ====================
figure                   release 1.0 (run 041)  ECO (this run)
=======================  ====================  ====================
synthesized cells        30,636                30,663
setup slack              +28.1 ps              +27.0 ps
hold slack               +7.8 ps               +7.8 ps (7.778)
excepted endpoints       38                    15,442
power at TT              331.94 mW             331.95 mW
static drop, worst       1.67%                 1.67%
unjudged drc markers     208,368               208,382
mutants caught           28 of 30, 18 of 20    28 of 30, 18 of 20
cells of all levels      293,687               293,714
cells added / moved      -                     12 / 0
nets routed again        -                     16
=======================  ====================  ====================

The mutant survivors are release 1.0's four (6 and 26 of the main draw, 100 and 107 of the control
draw), each drawn at the same place in the patched RTL. The 14 more drc markers lie in the rules
that sign-off leaves unjudged; its judged rules found none. The crossing from rst_n through the
clamps is printed as listed and not verified, as sign-off does for an entry of scheme other; the
four-state phase runs of ``tools/run_sims.sh reset`` hold its reason (run 043).

The 19 figures in ``runs/signoff.csv`` under rcm_top_reset_isolation are those above; the release
run compares with them.
