Whole sign-off of the slice: SIGNOFF PASS
==========================================

A clean clone at commit 8175704 was built from its committed files (slice to GDS, its views, the
top to GDS; flows on six threads), and the slice got a whole sign-off run there with ``--record``
on four threads, which took 71 minutes. The design files are those of 89531ac; the commits after
it change the bench (2cab1da) and the pending list only.

The run's summary, as sign-off printed it (notes shortened):

.. code-block:: text

   signoff 1.6d: rcm_slice (block, asap7)
   PASS  lock         2 of 2      PASS  rtl          6 of 6
   PASS  placement    4 of 4      PASS  ir           2 of 2
   PASS  grid         7 of 7      PASS  bench       14 of 14
   PASS  size         2 of 2      PASS  coverage     3 of 3
   PASS  structure    7 of 7      PASS  exceptions   3 of 3
   PASS  design      14 of 14     PASS  clocks      15 of 15
   PASS  equiv        6 of 6      PASS  constrained 26 of 26
   PASS  lvs          7 of 7      PASS  sdc         29 of 29
   PASS  crossings    4 of 4      PASS  drc          3 of 3
   PASS  electrical  19 of 19     PASS  gatesim     22 of 22
   PASS  parasitics   3 of 3      PASS  mutants      2 of 2
   PASS  slack       54 of 54     PASS  goals        2 of 2
   PASS  corners     14 of 14     N/A   frozen, antenna, rebuilt, levels, faults
   PASS  macros      11 of 11     N/A   record (18 figures written to runs/signoff.csv)
   PASS  power        3 of 3
   PASS  routing      5 of 5
   figures: synth_cells=32891 core_area_um2=17219 cell_area_um2=6541.5 power_mw=40.58
            setup_slack_ns=0.029604 hold_slack_ns=0.008141 timed_endpoints=63684
            bench_hit_events_per_kcycle=1000 bench_swaps_per_kcycle=547 bench_miss_fetch_cycles=10
   SIGNOFF PASS rcm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What its notes say was left out or estimated:

* equiv and rtl compared with scan_en at 0, without the four scan outputs;
* lvs: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins, and the
  SRAMs were taken as their LEF pins;
* drc ran the deck on 40 of the die's 196 windows; 30,508 markers in ten rules that stock blocks
  break too are not judged by it;
* power and drop are estimates, the SRAMs' power being the specification's figures, and the
  activity comes from a run without cell delays;
* paths through the SRAMs are estimates, their timing views being typical only;
* crossings did not search the shift mode.

Figures of the layout (the project's own scripts on the same build): utilization 62.9% placed and
64.6% routed, SLVT 2.8% of 38,599 cells, static drop 0.274% on VDD and VSS (sign-off), flow
slack +22.6 ps setup and +7.9 ps hold.
