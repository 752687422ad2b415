Release run: make signoff and make handoff on a clean clone of de07a93
======================================================================

A clean clone of commit de07a93, with a build folder that started empty, ran ``make signoff``
once and then ``make handoff``. The threads are those the Makefile pins: the flow on 6, the
slice's sign-off run on 10 and the top's on 11, and the project's own scripts on 4 beside them, so
at most 15 together. ``make signoff`` started at 22:47:30 and took 143 minutes; ``make handoff``
took 32 seconds and collected 31 files with their checksums in MANIFEST.txt.

The steps, as ``build/signoff.summary`` gives them:

.. code-block:: text

   == make signoff: 19 passed, 0 failed
   build                  PASS    796 s
   signoff-rcm_slice      PASS   1936 s
   signoff-rcm_top        PASS   4423 s
   check-floorplan-slice  PASS      8 s
   check-floorplan-top    PASS     11 s
   check-floorplan-final  PASS     12 s
   check-upf              PASS     14 s
   measure-slice          PASS      7 s
   equiv-rcm_slice        PASS     62 s
   equiv-rcm_top          PASS     44 s
   scansim-rcm_slice      PASS      8 s
   scansim-rcm_top        PASS     12 s
   fourstate-netlist      PASS      9 s
   bistsim-netlist        PASS     33 s
   offsim-netlist         PASS   1517 s
   sims-bad-cases         PASS     45 s
   flat-timing            PASS    297 s
   measure-top            PASS     12 s
   check-handoff-sta      PASS   1129 s

Both sign-off runs are release runs (``--release``), whose record check compares the main figures
with runs/signoff.csv (run 040 renewed the top's; the slice's are those of run 029):

.. code-block:: text

   SIGNOFF PASS rcm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   rcm_slice  PASS record 20 of 20    rcm_top  PASS record 21 of 21
   rcm_top    PASS levels 1 of 1      rcm_top  PASS goals 4 of 4 (die area 202,341 of at most 202,400 um2)
   rcm_slice  PASS goals 3 of 3 (die area 17,790 of at most 17,800 um2)

The build is the one of run 040: its slice and top DEFs and netlists equal those of that build
byte for byte. Antenna is not applicable at either level because, as sign-off prints, the kit has
no antenna rules.

Figures of this run against the README's targets:

=======================================  =========================================================
target                                   this run
=======================================  =========================================================
cells after synthesis                    slice 32,891; top's own 30,636; all levels 293,687
core clock, slice                        54 of 54 slack items; setup +29.6 ps, hold +8.1 ps
core clock, top                          69 of 69 slack items; setup +28.1 ps, hold +7.8 ps
flat timing                              met in every mode and corner: setup +29.3 ps at SS,
                                         hold +8.2 ps at FF; port paths +29.6 ps setup and
                                         +8.5 ps hold in func, within 1.3 ps of the top's own
                                         sign-off in every mode
clock insertion (flat, SS)               461.1 ps to clk registers, 434.5 ps to axi_clk registers
slice utilization                        62.9% placed, 64.6% routed
top channels                             9.90 to 10.08 um
SLVT share                               slice 2.8%, top 9.8%, together 3.8%
static drop at the top (sign-off)        VDD 1.32%, VDD_RING 1.67%, VSS 1.64% (at most 2.0%)
static drop, summed and scaled 1.25 x    VDD 1.66%, VDD_RING 2.43%, VSS 2.39% (at most 3%)
power (TT, workload)                     slice 40.58 mW; top with eight slices 331.94 mW
mutants                                  slice 30 of 30 (control 19 of 20); top 28 of 30
                                         (control 18 of 20); survivors 6, 26, 100, 107
coverage                                 top lines 99.4%, branches 99.1%
drc                                      slice 40 of 196 windows, top 413 of 2,065, no marker in
                                         a judged rule; unjudged markers 30,508 and 208,368
hand-off timing                          21 sessions within 1.4 ps of sign-off
own simulations                          scan shift 4 slice and 39 top checks, four-state 12 of
                                         12, BIST 3 of 3 clean and 3 of 3 with a stuck bit,
                                         slices-off 25 of 25 with 10,679 always-on flops known
=======================================  =========================================================

The top's unjudged drc markers fell from 350,702 (run 034) to 208,368 on the same draw of
windows, as run 038 expected from the sparser V7 arrays; the drop rose on VDD_RING from 1.60% to
1.67% and fell on VDD (1.47% to 1.32%) and VSS (1.72% to 1.64%). The four-state run shows
n_pwr_req at 0 from power-on with clk still, and every other output known from the edge that the
interface's reset table gives. check-upf found every one of the 3,904 slice outputs reaching the
top only through its own clamp.
