Reset isolation ECO on the routed 1.0 top
=========================================

The commit this run was made on was not kept in the repository's history; the same files stand in
commits c61b91d to a3b5e91, and the release run of release 1.1 (run 047) repeats the ECO on a
commit of this history.

Release 1.1 closes the clamps on the raw rst_n: in each clamp, pass = (iso_n AND rst_n) OR
scan_mode. The change was made as an ECO on the routed top of release 1.0
(``flow/scripts/eco_reset_isolation.tcl``, ``make final-rcm_top_eco``), with the RTL, constraint
and UPF changes as patches under ``eco/reset_isolation`` that make applies to copies in the build
folder.

The start
---------

The working build was rebuilt from synthesis by make at 03:29 to 03:35, after a stamp of the
synthesis inputs had changed. Its DEFs and netlists, and the top's routed database, equal those of
the release run of 1.0 (run 041) byte for byte. ``make check-eco-start`` compares them with the
checksums in ``eco/reset_isolation/start.sha256``, and the ECO stage runs that check before it
starts:

.. code-block:: text

   build/rcm_slice/out/rcm_slice.def: OK
   build/rcm_slice/out/rcm_slice.v: OK
   build/rcm_top/out/rcm_top.def: OK
   build/rcm_top/out/rcm_top.v: OK
   build/rcm_top/flow/results/asap7/rcm_top/base/6_final.odb: OK

The GDS files differ from run 041's in their time stamps only, as in run 040.
``make check-eco-start-case`` must find the one changed checksum in
``tests/cases/eco_start_changed.sha256``, and does.

What the ECO did
----------------

The script finds each clamp's pass gate as the driver of ``u_clampN/pass`` and the input that
carries iso_n by tracing both inputs back through buffers: one reaches the port scan_mode, the
other the register ``u_power_seq.iso_n``. The pass gates lie in three groups along the spine, at
x = 143, 248 and 319 to 346 um. An AND2x2 (SLVT) goes beside each pass gate, ahead of its iso_n
input, and rst_n gets four BUFx12f repeaters: one beside the pin at x = 1.5 um and one at each
group. The routed top has no free sites, so each new cell takes the sites of the fill and decap
cells under it, and only the rest of that gap is filled again.

=========================================  ==================================================
cells added                                12 (8 reset gates, 4 repeaters), fill aside
fill and decap cells replaced              17 (``build/rcm_top_eco/reports/removed_cells.txt``)
fill and decap cells put back in the gaps  27 (``eco_fill_*``)
cells moved, removed or resized            0
nets routed again                          16: rst_n, its 3 repeater nets, the 3 iso_n nets
                                           that feed a reset gate in place of a pass gate,
                                           and the 8 gated enables
router violations after the route          0
time                                       13 s for the ECO stage, 90 s with the final stage
=========================================  ==================================================

Only the wires of the 16 nets were removed before the incremental global and detailed route; every
other wire stayed, and sign-off's frozen check (run on this build with ``--only``) found no change
to ports, pins, pin order, outline, placement or clock tree, with the figures cells_added 12,
cells_moved 0 and nets_rerouted 16. Fill is left out of its comparison, so the replaced fill cells
could not be listed under ``except`` (sign-off fails names that match no change); the ECO's report
lists them instead.

.. figure:: img/eco_spine.png

   The spine from the rst_n pin (left) to the far pass gates at x = 346 um, with the ECO's cells and
   its rerouted nets highlighted, drawn by ``make eco-image`` from this build's ECO DEF.

Timing of the new paths
-----------------------

``make eco-timing`` reports the paths through the reset gates at SS in func, func_off and mbist
(``flow/scripts/eco_timing.tcl``). Two chains were tried:

=====================================  =================  =========================  ============
repeaters                              rst_n to scan_out  rst_n to the registers     iso_n through
                                       (416.5 ps bound)   behind the clamps (806 ps)  the clamps
=====================================  =================  =========================  ============
at the pin and at the 3 groups         +44.0 ps           +22.4 ps                   +50.6 ps
at the pin and at 2 groups (190 um
hop past x = 248 um)                   +36.3 ps           +14.7 ps                   +49.4 ps
=====================================  =================  =========================  ============

The 190 um hop on M6 cost 93 ps where two hops with a repeater between cost 88, so the repeater at
every group stays. The router takes the long hops on M6 (140, 106 and 83 um of it). In func_off,
iso_n is held at 0, so no path runs through the clamps there. rst_n reaches the far clamps' pass
nets at 232 ps and the port scan_out[26] at 372 ps. The worst path to a register, to
``u_stop3.u_fetch_merge.g_register.u_stage.out_data[1]``, takes 784 ps of the 806 ps bound, as the
plan estimated (about 790 ps). No bound of its own was needed for rst_n to scan_out.

Sign-off on this build
----------------------

``signoff run signoff/rcm_top_reset_isolation.toml --only slack,electrical,clocks,sdc,constrained,
exceptions,corners,parasitics,routing,placement,antenna,macros,grid,structure,size`` on eight
threads passed 14 checks (antenna not applicable), and ``--only frozen,crossings`` passed both,
with the rst_n crossing through the clamps listed with its reason and printed as not verified.
Slack against release 1.0's sign-off (run 041):

=========  ======  ================  ==============
mode       corner  setup 1.0 / 1.1   hold 1.0 / 1.1
=========  ======  ================  ==============
func       SS      29.4 / 27.0 ps    18.8 / 18.8 ps
func       TT      145.3 / 108.7 ps  14.3 / 14.3 ps
func       FF      196.7 / 149.6 ps  8.2 / 8.2 ps
func_off   SS      28.1 / 27.9 ps    18.8 / 18.8 ps
func_off   FF      211.4 / 211.3 ps  7.8 / 7.8 ps
mbist      SS      29.4 / 27.0 ps    18.8 / 18.8 ps
shift      SS      4478.9 / 4478.9   18.8 / 18.8 ps
=========  ======  ================  ==============

.. code-block:: text

   figures: synth_cells=30663 die_area_um2=2.0234e+05 core_area_um2=32332 cell_area_um2=7428.5
            wire_length_um=7.9512e+05 period_ns=0.833 setup_slack_ns=0.026989 hold_slack_ns=0.007778
            timed_endpoints=92454 exceptions=16 excepted_endpoints=15442 max_delays_ns=12.499

The worst setup in func and mbist is now the rst_n path to the spine stop registers (27.0 ps at
SS); 1.0's worst, 28.1 ps in func_off, lost 0.2 ps to the new wires beside it. The number of
exceptions is unchanged, while the bound from rst_n now covers the 15,404 more endpoints behind
the clamps. The ECO's goals hold setup to 26 ps and hold to 7.7 ps for that reason. The patched
RTL synthesizes to 30,663 cells (27 more than 1.0's), which sign-off's equiv check compares with
the ECO's netlist.

Own checks on this build
------------------------

=================================================  ===============================================
check                                              result on the ECO top
=================================================  ===============================================
``make equiv-rcm_top_eco``                         equal to the patched RTL, exit 0 in 23 s
``make equiv-bad-rcm_top_eco``                     the 1.0 netlist found unequal, exit 1 in 74 s
``make check-upf-eco``                             passes: every pass made from rst_n, scan_mode
                                                   and the iso_n register; 5,882 cells on VDD
``tools/run_sims.sh reset``                        22 of 22; the three bad cases fail at their
                                                   checks
four-state, BIST, scan shift, slices-off           12 of 12; 3 of 3 clean and with a stuck bit;
                                                   39 of 39; 25 of 25 with no always-on flop
                                                   unknown
``make check-handoff-sta-eco`` (slack-only run)    12 sessions within 1.5 ps of sign-off
``make flat-timing-eco``                           met in every mode and corner; port setup at SS
                                                   +21.2 ps (1.0: +29.6)
=================================================  ===============================================

The scan shift run used the chain file of the 1.0 top, since the ECO changes no chain. The flat
port figure fell with the new rst_n path to scan_out, which flat timing counts from the reference
register's early clock arrival (see the README's known limits).

Not run here: the bench, coverage, mutants, gatesim, rtl, power, ir, drc, levels and goals checks,
which the ECO's whole run judges (run 044).
