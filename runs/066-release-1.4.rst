Release 1.4: the release run of both grades
===========================================

``make signoff`` on a clean clone of commit ae09ca2, with the lock beside it, from 02:01 to
03:50 UTC (109 minutes), threads as the Makefile pins them (three builds of 4, then each
grade's sign-off runs on 6 with its own scripts on 1 beside them, the two grades side by side).
Result: ``== make signoff: 29 passed, 0 failed``, exit 0. ``make images-b0`` and ``make handoff-1.4``
then ran on the same build and wrote 31 files each in ``build/handoff_b0`` and ``build/handoff_1400``,
each listed in its MANIFEST.txt.

Summary (``build/signoff.summary``):

.. code-block:: text

   build                  PASS    267 s  exit 0, log build/signoff_steps/build.log
   build-b0               PASS    304 s  exit 0, log build/signoff_steps/build-b0.log
   build-1400             PASS    422 s  exit 0, log build/signoff_steps/build-1400.log
   signoff-rcm_slice_b0   PASS   1470 s  exit 0, log build/signoff_steps/signoff-rcm_slice_b0.log
   signoff-rcm_top_b0     PASS   3646 s  exit 0, log build/signoff_steps/signoff-rcm_top_b0.log
   checks-b0              PASS    247 s  exit 0, log build/signoff_steps/checks-b0.log
   sims-b0                PASS    692 s  exit 0, log build/signoff_steps/sims-b0.log
   case-analysis          PASS     18 s  exit 0, log build/signoff_steps/case-analysis.log
   sims-bad-cases         PASS     23 s  exit 0, log build/signoff_steps/sims-bad-cases.log
   checks-b0-signoff      PASS   1023 s  exit 0, log build/signoff_steps/checks-b0-signoff.log
   signoff-rcm_slice_1400 PASS   1467 s  exit 0, log build/signoff_steps/signoff-rcm_slice_1400.log
   signoff-rcm_top_1400   PASS   3588 s  exit 0, log build/signoff_steps/signoff-rcm_top_1400.log
   check-floorplan-1400   PASS     11 s  exit 0, log build/signoff_steps/check-floorplan-1400.log
   check-floorplan-grade  PASS      6 s  exit 0, log build/signoff_steps/check-floorplan-grade.log
   check-upf-1400         PASS      7 s  exit 0, log build/signoff_steps/check-upf-1400.log
   measure-1400-slice     PASS      4 s  exit 0, log build/signoff_steps/measure-1400-slice.log
   equiv-rcm_slice_1400   PASS     24 s  exit 0, log build/signoff_steps/equiv-rcm_slice_1400.log
   equiv-rcm_top_1400     PASS     15 s  exit 0, log build/signoff_steps/equiv-rcm_top_1400.log
   equiv-bad-rcm_top_1400 PASS     50 s  exit 0, log build/signoff_steps/equiv-bad-rcm_top_1400.log
   scansim-1400-slice     PASS      2 s  exit 0, log build/signoff_steps/scansim-1400-slice.log
   scansim-1400-top       PASS      7 s  exit 0, log build/signoff_steps/scansim-1400-top.log
   fourstate-1400         PASS      4 s  exit 0, log build/signoff_steps/fourstate-1400.log
   bistsim-1400           PASS     10 s  exit 0, log build/signoff_steps/bistsim-1400.log
   offsim-1400            PASS    511 s  exit 0, log build/signoff_steps/offsim-1400.log
   reset-1400             PASS     52 s  exit 0, log build/signoff_steps/reset-1400.log
   reset-timing-1400      PASS     14 s  exit 0, log build/signoff_steps/reset-timing-1400.log
   flat-timing-1400       PASS    254 s  exit 0, log build/signoff_steps/flat-timing-1400.log
   measure-1400-top       PASS      7 s  exit 0, log build/signoff_steps/measure-1400-top.log
   check-handoff-sta-1400 PASS    735 s  exit 0, log build/signoff_steps/check-handoff-sta-1400.log

Sign-off's verdicts (release runs; each compared its figures with the records of run 065, 20 of 20
at each slice and 21 of 21 at each top within 2%):

.. code-block:: text

   SIGNOFF PASS rcm_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcm_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rcm_slice_1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcm_top_1400: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of the tops' reports (``build/signoff/<level>/report.json``):

.. code-block:: text

   rcm_top_b0   slack  setup/func/SS +18.3 ps, e_work0_ready to u_dma_if.u_work0_port.spare_valid
                       worst setup of all modes +17.9 ps (func_off SS), hold +5.0 ps (FF)
                ir     VDD 1.0647 %, VDD_RING 1.6507 % at u_slice0, VSS 1.6219 % (at most 2)
                mutants 29 of 30 (96.7%), control 18 of 20 (90%); survivors 26, 101, 108
                levels rcm_slice: build/signoff/rcm_slice_b0/report.json says PASS;
                       all_levels_cells 283,936
                drc    0 violations, 210,840 markers of rules that stock blocks break too
                clocks clk 459.2 ps, axi_clk 461.1 ps mean arrival at SS (func)
   rcm_top_1400 slack  setup/func/SS +22.1 ps, u_slice6/fetch_valid to u_stop3.u_fetch_merge's
                       clock gate enable; hold +3.3 ps (FF); rst_n to scan_out[31] +40.6 ps
                ir     VDD 1.5057 %, VDD_RING 1.9501 % at u_slice0, VSS 1.9154 % (at most 2)
                mutants 28 of 30 (93.3%), control 18 of 20 (90%); survivors 6, 26, 100, 107
                levels all_levels_cells 292,558
                drc    0 violations, 212,285 markers of rules that stock blocks break too
   rcm_slice_b0   ir 0.274 %; mutants 30 of 30, control 19 of 20; drc 0, 29,799 markers
   rcm_slice_1400 ir 0.320 %; mutants 30 of 30, control 19 of 20; drc 0, 30,846 markers

The own scripts' figures are in the README's targets tables for release 1.4, with this run as
their source: B0's checks 18 of 18, simulations 9 of 9 and after sign-off 6 of 6 (flat timing
with eight B0 slices setup +23.3 ps at SS and hold +4.9 ps at FF, insertion 469.4 ps clk and 467.5
ps axi_clk, SLVT 3.7% together, summed drops 1.33%, 2.41%, 2.37%, hand-off timing 21 sessions
within 2 ps); the 1.4 GHz grade's flat timing setup +22.7 ps and hold +3.3 ps, summed drops 1.88%,
2.84%, 2.79%, hand-off timing 21 sessions within 2 ps; A1's reset groups on B0's top (the
smallest margin, +18.8 ps, on the reset register's one-period paths through the clamps at SS).

The pictures ``runs/img/top_b0_routed.png`` and ``runs/img/slice_b0_routed.png`` are ``make
images-b0`` on this run's build, after it ended.
