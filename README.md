# Muntinlupa-RCM

Muntinlupa-RCM is the ring context manager of a USB4 host router, in ASAP7, in two speed grades of
one footprint: 1.2 GHz and 1.4 GHz at SS, both in release 1.4 (revision B0 of the 1.2 GHz grade;
releases 1.1 and 1.3 of the 1.2 GHz grade and 1.2 of the 1.4 GHz grade before it). It keeps
the 256-bit contexts of 512 transmit and 512 receive rings, turns doorbells, completions and
descriptor returns into descriptor fetches and work for two DMA engines, and holds the registers,
memory BIST control and power sequencer. Eight identical slices (`rcm_slice`, 64 rings of each
direction, three SRAMs each) are hardened once and placed eight times on the switched supply
VDD_RING, under an always-on top (`rcm_top`) on VDD.

![The routed top: eight slices in two rows around the spine, whose signal wiring fills the middle](runs/img/top_b0_routed.png)

The picture is revision B0's routed top (run 066, commit ae09ca2), drawn by OpenROAD from its DEF by
`make images-b0`; the slices appear as their abstracts, and the supply grid is left out. The plan's
slice floorplan section shows the routed slice of release 1.0, and `runs/img/slice_b0_routed.png`
B0's.

**Status.** Release 1.4 is signed off: `make signoff` on a clean clone of commit ae09ca2 passed
all 29 of its steps in 109 minutes (run 066), with sign-off's release runs of the four delivered
levels each `SIGNOFF PASS` (B0's slice 30 passed, B0's top 31; the 1.4 GHz grade's slice 30 and top
31), every figure within 2% of its record (run 065), and the project's own scripts on the same
build. CI routes all four levels and proves each equal to its RTL in 17.6 minutes (run 064). What
stays open is under Known limits.

## Release 1.4

- **What it mends, and why:** three functional defects of release 1.0's RTL, which every release
  kept, and one constraint defect of the slice. BIST started while slices held queued hand-offs or a
  return sent work items with a descriptor that was not returned for them (zeros, or the slot's
  earlier one); a doorbell taken just after the BIST_CTRL write left its slot in state 1 for good,
  since the prefetch unit's records were cleared by a one-cycle pulse; a return held on the return
  bus behind another slice's returns was overtaken by a context read of its ring; and the slice's
  func and views SDC fixed the BIST select at 1 and mbist at 0, so the timing views and the hand-off
  SDC described the BIST configuration (Plan, section Release 1.4; Design review, 1.4-D1 to 1.4-D6).
- **How:** `eco/event_order/` on each grade's patched copy. While BIST select is 1 each slice holds
  its event queues, cache, scoreboard, swap, prefetch and hand-off units in reset from the edge that
  switches its SRAM muxes, and takes and drops every event and return, so the spine drains into it;
  the top counts returns on their way to each slice, and a context access waits for those taken
  before it. The select case analysis names each flop's QN pin with the value that gives the mode's
  select (`make check-case-analysis`, which fails on the released files). The bench's new run
  `+test=event_order` drives the three cases from the interface and fails on both grades' RTL as
  released (run 063).
- **Layout:** the mend reaches slice and top, so both grades are laid out again on all layers. The
  1.2 GHz grade's new base, revision B0 (`flow/revision_b.mk`, levels `rcm_slice_b0` and
  `rcm_top_b0`, ID 0x52434DB0), is A1's RTL with the mend on A0's floorplan, pins, revision ties and
  spare groups; A1's asynchronous core reset is synthesized, and its three flops stay out of the
  chains. The 1.4 GHz grade keeps its levels (`rcm_slice_1400`, `rcm_top_1400`) and builds its copy
  with the mend. Its top is now synthesized with its clocks: the grade's SDC sources its clocks and
  budgets from release 1.1's patched copy, which synthesis could not read before, so that top had
  been mapped by area alone (run 063).
- **What stays outside the build:** release 1.1's ECO on release 1.0's top
  (`flow/scripts/eco_reset_isolation.tcl`, `flow/eco.mk`), A1's metal-only ECO on A0's top
  (`flow/scripts/a1/top_eco.tcl`) and A0's room for it (`make margins-a0`) stay in the tree with
  their rules, but `make`, `make signoff` and CI no longer build them: `make signoff` runs them at
  commit a300d44 (releases 1.3 and 1.2, run 061) and commit b0feef1 (release 1.1, run 047).
  Release 1.0's layouts are still built, since both grades keep their footprint.
- **Release 1.4:** signed off in run 066 at commit ae09ca2: B0's slice and top at 833 ps
  (sign-off setup +47.1 and +17.9 ps, hold +8.9 and +5.0 ps), the 1.4 GHz grade's at 714 ps
  (+11.1 and +22.1 ps, +8.7 and +3.3 ps), the targets below.

## Release 1.3

- **What it adds, and why:** revision A of the 1.2 GHz grade, built as a chip is: a base, A0, made
  on all layers, and A1, which changes metal only. Release 1.1's levels had no spare cells, so any
  fix after tape-out changed base layers (its own ECO placed new cells over fill); the ID register
  read 0x52434D01 in every release and grade, so software could not tell which layout it ran on;
  and release 1.1's clock rule (clk must run for edges after rst_n falls, or the top stays unreset
  and the clamps reopen) was a rule that integration had to keep, with rst_n's path through the
  clamps taken by sign-off on its reason alone. Release 1.3 is A0's slice with A1's top (Plan,
  section Release 1.3).
- **A0** (`eco/revision_id/` on release 1.1's RTL, levels `rcm_slice_a0` and `rcm_top_a0` in
  `flow/revision_a.mk`): ID[7:0] comes from eight kept one-bit modules, each a tie cell on a net of
  its own with a tie of the other value beside it, so a metal change can set any bit; ID reads
  0x52434DA0. Spare groups (two INV, two BUF, two NAND2, two NOR2, AND2, OR2, AO21, OA21, AO22,
  XOR2, a plain flop, DFFASRHQNx1, tie-high and tie-low; three SLVT DFFASRHQNx1 beside each reset
  synchronizer) are inserted after global placement and before the clock tree
  (`flow/scripts/spares.tcl`), with tied inputs, open outputs and the spare flops on the ungated
  clk tree, outside the chains. Both levels keep release 1.1's outline, ports, pins, pin order,
  SRAM and slice places and bumps. The top's flow keeps room for A1 on the reset tree, reset_next,
  the seven stream handshakes and the two clock gates' enables
  (`constraints/revision_a/rcm_top_a0_flow.sdc`, `make margins-a0`).
- **A1** (`eco/async_reset/`, `flow/scripts/a1/top_eco.tcl`): a scripted ECO on A0's routed top
  that connects spare cells and the tie beside revision bit 0 by wires alone. The core reset now
  asserts with rst_n and no clock (three of the synchronizer group's DFFASRHQNx1), each clamp enable
  is (iso_n AND NOT reset) OR scan_mode, n_pwr_req (request AND NOT reset) OR scan_mode, and the
  seven stream handshakes and both clock gates' enables are gated with NOT reset beside their
  registers; each side's handshakes take their release from a copy of the reset register beside
  the ports. ID reads 0x52434DA1. A1's constraints time rst_n through the flops' preset and clear
  arcs (`sta_preset_clear_arcs_enabled`), with one period to every point that reset reaches
  directly, two periods through the clamps to the registers behind them and one and a half to
  scan_out (`make reset-timing-a1`); sign-off's crossing entry of scheme other on rst_n is gone.
  `rcm_top_a1`'s `[frozen]` start is A0's routed top with `base_layers` kept, and its goals hold
  cells added, removed, resized and moved at 0.
- **Checks of the release** (`flow/revision_checks.mk`, `tools/revision_checks.mk`,
  `flow/revision_sims.mk`): every own script of release 1.1 on A0 and on A1, the spare check
  (`scripts/check_spares.py`: groups, contents, largest distance from a logic cell), the GDS XOR of
  A0 and A1 (`scripts/gds_xor.py`: front-end layers and M1 must be identical), A1's reset cases
  (clk stopped throughout, a 200 ps pulse in traffic, a release after one edge), which pass on A1 and
  fail on A0, and the scan check's list of A1's untested flops (`scripts/scan_coverage.py`). Each has
  bad cases in `tests/cases`.
- **Release 1.3:** commit a300d44. One of the release run's 39 steps failed: the hand-off timing of
  A1's top (Known limits). Verdicts (run 061, `--release`):
  `SIGNOFF PASS rcm_slice_a0: 30 passed`, `SIGNOFF PASS rcm_top_a0: 31 passed` and `SIGNOFF PASS rcm_top_a1: 31 passed`, each record check finding every figure as recorded, beside release 1.2's `SIGNOFF PASS rcm_slice_1400: 30 passed` and `SIGNOFF PASS rcm_top_1400: 31 passed`.
  The whole runs were recorded in runs 058 (A0's slice), 059 (A0's top) and 060 (A1's top).

The interface's reset table (Interface, sections Reset and Reset in release 1.3 (revision A1) and release 1.4 (revision B0)): when each output
that a neighbour acts on is at its reset value, from power-on with every flop unknown, edges being
the rising edges of clk counted from the first with rst_n low.

| output | reset value | releases 1.1 and 1.2, revision A0 and the 1.4 GHz grade of release 1.4 | revisions A1 and B0 |
|---|---|---|---|
| n_pwr_req | 0 | at once, with or without clk (rst_n gates the request) | at once, with or without clk |
| scan_out[31:0], scan_mode 0 | 0 | at once, with or without clk (rst_n closes the clamps) | at once, with or without clk (reset closes the clamps) |
| w_db_ready, w_ret_ready, e_cpl0_ready, e_cpl1_ready | 0 | the 3rd edge with rst_n low | at once, with or without clk |
| w_fetch_valid, e_work0_valid, e_work1_valid | 0 | the 3rd edge with rst_n low | at once, with or without clk |
| n_axi_clk | 0 | the 5th edge with rst_n low; until then it can pulse while clk is high | at once: both clock gates' enables are gated with reset |
| n_axi_awready, n_axi_wready, n_axi_arready, n_axi_bvalid, n_axi_rvalid | 0 | not while rst_n is low; from the 5th edge after rst_n rises, 16 clk cycles before n_axi_clk first rises | as before |
| clock rule | - | at least eight rising clk edges with rst_n low before it rises | none; rst_n low for at least 200 ps at the pin, and neighbours reset with the block |

"At once" is within one clk period of rst_n's fall at the pin (833 ps at SS), the asynchronous
assertion's race at the first edge aside (Known limits).

![A1's top: the spares that its ECO connected (green), each net that it routed again (cyan, drawn from driver to pins), the unused spare groups (red)](runs/img/top_a1_eco.png)

A1's ECO on A0's routed top, drawn by `make images-a` from A1's DEF (run 060): 39 spares of 17
groups connected, 77 nets routed again, no cell added, removed, moved or resized. A0's top and
slice with their spare groups are in runs 059 and 058.

## Release 1.2

- **What it adds, and why:** a faster speed grade of the same design for routers that want more
  headroom per link: the core clock at 714 ps (1.4 GHz) at SS in func, func_off and mbist,
  axi_clk and the forwarded n_axi_clk at 1.428 ns (700 MHz, since the locked RTL divides clk by
  two), shift at 10 ns. The grade keeps the 1.2 GHz grade's outlines (slice 133.38 x 133.38 um, die
  583.52 x 346.76 um), pins and pin order, bumps, SRAM and slice placement, so the chip's floorplan
  and package do not change; its interfaces do: the host fabric and DMA engines run at 1.4 GHz, the
  AXI master at 700 MHz, and the outside time falls to 357 ps west, 286 ps east and 643 ps north,
  and the regulator holds VDD_RING one period (714 ps) after n_pwr_req falls (Plan, section
  Release 1.2; Interface; Integration notes).
- **How:** release 1.1's RTL (`rtl/` with `eco/reset_isolation/rtl.patch` applied to a copy) is
  synthesized at 714 ps, so the clamp enable (iso_n AND rst_n) OR scan_mode is synthesized rather
  than an ECO; `rtl/` and `tb/` stay locked. The grade's levels `rcm_slice_1400` and `rcm_top_1400`
  (`flow/grade.mk`) build into folders of their own from the 1.2 GHz grade's scripts, with the
  grade's constraints in `constraints/1400`. The slice closed at its first build. The top needed
  the router's repair to trade area for period, the scan_in ports timed at speed to their chains'
  first flops, 25 ps and 15 ps repair margins, 10 ps more hold on the AXI outputs in the flow, a
  scripted ECO stage on the final database that swaps thresholds alone
  (`flow/scripts/1400/top_final_eco.tcl`), and one more M4 pair along each edge of the spine inside
  the same bumps (`flow/scripts/1400/top_grid.tcl`), which took the top's static drop on VSS from
  2.68% to 1.92% (run 049). Sign-off holds the footprint: each grade configuration has a
  `[frozen]` table whose start is the 1.2 GHz grade's routed DEF, keeping ports, pins, pin order
  and outline; `make check-floorplan-grade` holds the SRAM and slice locations to the 1.2 GHz
  grade's.
- **Before the grade, two defects of release 1.1's `make signoff` were fixed:** the slices-off
  netlist run now simulates on one thread in a fixed order, since on four threads its speed on the
  same build varied from minutes to hours with the same values (534 and 557 s now, run 052), and every simulation step runs under an outer time limit that fails it; the ECO top's
  equivalence runs in its build folder instead of /equiv.
- **Release 1.2:** commit eb3766f; later commits change records and documents only. Verdicts (run
  053, `--release`): `SIGNOFF PASS rcm_slice_1400: 30 passed` and `SIGNOFF PASS rcm_top_1400: 31
  passed`, beside release 1.1's `SIGNOFF PASS rcm_slice: 29 passed` and `SIGNOFF PASS
  rcm_top_reset_isolation: 31 passed`; 43 of 43 steps in 139 minutes together with `make handoff`.
  The grade's whole runs were recorded in runs 050 and 051.

![The 1.4 GHz grade's routed top: the same slices, pins and bumps, with its own spine](runs/img/top_1400_routed.png)

The grade's routed top, drawn by `make images-1400` from its DEF as release 1.0's (run 049); the
slices appear as their abstracts, and the supply grid is left out. The grade's routed slice is in
run 050.

## Release 1.1

- **What changed from 1.0, and why:** each clamp's enable is now (iso_n AND rst_n) OR scan_mode,
  with rst_n the port itself. In 1.0 the clamps closed only at the 4th clk edge after rst_n fell,
  while n_pwr_req fell at once, so the regulator could switch VDD_RING off under open clamps, and
  with clk stopped in reset they never closed. Now they close within 372 ps of rst_n at SS, with
  no clock. clk may stop while rst_n is low, and the regulator keeps VDD_RING up one clk period
  after n_pwr_req falls (Plan, section Release 1.1; Integration notes).
- **How:** release 1.0's RTL, bench, constraints and flow are untouched, and `make` rebuilds its
  layouts byte for byte (`make check-eco-start` holds them to the checksums of run 041). The RTL,
  constraint, UPF and bench changes are patches in `eco/reset_isolation`, applied to copies in the
  build folder. The ECO is a scripted stage on the routed 1.0 top
  (`flow/scripts/eco_reset_isolation.tcl`): an AND2 ahead of each of the eight pass gates and four
  rst_n repeaters along the spine, each over fill and decap cells only, with 16 nets routed again
  and nothing moved (run 043). Its own sign-off configuration is
  `signoff/rcm_top_reset_isolation.toml`, with the top's locked limits, a `[frozen]` table and its
  own goals.
- **Release 1.1:** commit b0feef1; the commits after it up to 56aedde change records and documents
  only, and release 1.2 keeps release 1.1's steps (run 053 repeats them). Verdicts (run
  047, `--release`): `SIGNOFF PASS rcm_slice: 29 passed` and `SIGNOFF PASS
  rcm_top_reset_isolation: 31 passed`; 23 of 23 steps in 60 minutes on at most 15 threads. Runs
  043 to 046 were made on commits that are not in this history; their files stand in commits
  c61b91d to b0feef1, and run 047 repeats their build and sign-off.

![The ECO's cells and rerouted nets in the spine, from the rst_n pin (left) to the far clamps](runs/img/eco_spine.png)

The ECO's repeaters, reset gates and refilled gaps, with rst_n's new wires, highlighted along the
spine by `make eco-image` from the ECO's DEF (run 043).

## Release 1.0

- **Commit:** de07a93, signed off by `make signoff` on a clean clone (run 041): `SIGNOFF PASS
  rcm_slice: 29 passed` and `SIGNOFF PASS rcm_top: 30 passed` as release runs, and every own script
  passed. Its slice is release 1.1's, and its top is the ECO's start.

## Targets

### 1.2 GHz grade (release 1.4, revision B0)

Figures are those of release 1.4's release run (run 066, commit ae09ca2), which compared
sign-off's figures with the records of run 065; A1's reset groups on B0's top are `make
reset-timing-b0` on the final top in the same run, the worst of func, func_off and mbist.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| the three functional defects | a test for each that fails on the released RTL and passes after the mend | `+test=event_order` (bist_traffic, bist_doorbell, access_return) failed on release 1.3's RTL (run 063) and passes on B0's: sign-off's bench 15 of 15 | ae09ca2 | runs 063, 066 |
| BIST select case analysis | select 0 in func and the views, 1 in mbist | `make check-case-analysis` passes on B0's copy; the released files fail it | ae09ca2 | run 066 |
| ID register | 0x52434DB0 on B0 | read on the final netlists by the four-state and slices-off runs: 0x52434DB0; each run's wrong-ID case, which expects A1's 0x52434DA1, fails | ae09ca2 | run 066 |
| spare groups, contents and reach | every standard cell within about 25 um of a group; the plan's contents; three SLVT DFFASRHQNx1 beside each reset synchronizer | slice: 18 groups, 324 spare cells (0.9% of logic cells), largest distance 22.8 um; top: 49 groups, 2 of them synchronizer groups, 886 spare cells (1.6%), 23.2 um | ae09ca2 | run 066 |
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 31,684 | ae09ca2 | runs 065, 066 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | 30,549 | ae09ca2 | runs 065, 066 |
| cells of all levels | 286,000 | 283,936 (sign-off's count of all levels after synthesis); 354,086 routed with the spares (8 x 37,315 + 55,566) | ae09ca2 | run 066 |
| core clock at SS, slice | 833 ps, every mode and corner | sign-off slack passes, 54 of 54 items (setup +47.1 ps, hold +8.9 ps) | ae09ca2 | runs 065, 066 |
| core clock at SS, top | 833 ps, every mode and corner | sign-off slack passes, 81 of 81 items (setup +17.9 ps, hold +5.0 ps) | ae09ca2 | runs 065, 066 |
| rst_n, one period, to every point reset reaches directly | 833 ps at SS, ignoring clock latency | worst +62.1 ps (rst_n through the reset register); n_pwr_req +281.7 ps, handshakes +371.6 ps, gate enables +403.0 ps | ae09ca2 | run 066 |
| rst_n through the clamps | two periods to the registers; 1.5 periods to scan_out | +817.6 ps; scan_out +416.9 ps | ae09ca2 | run 066 |
| A1's clocked reset paths | one period, hold at FF | reset register to registers +18.8 / +83.0 ps, second stage +93.7 / +23.3 ps, handshakes +80.7 / +118.9 ps, gate enables +458.3 / +109.5 ps (setup SS / hold FF) | ae09ca2 | run 066 |
| rst_n at the synchronizer's flops | within the minimum low time's budget | 89.7 to 109.3 ps at SS (72.1 ps at FF at most) | ae09ca2 | run 066 |
| A1's reset cases | pass on B0 | 6 of 6 runs pass on B0's final top (release 1.1's 22 checks, A1's three cases, release 1.1's two former bad cases); A1's 3 cases fail on release 1.0's top at their own checks | ae09ca2 | run 066 |
| scan | every flop in a chain or listed | slice: 10,022 of 10,022 scan flops in 4 chains, 36 spare flops; top: 10,706 in 6 chains, 102 spare flops, and the core reset's 3 flops unscanned with the 17 cells and 22 inputs that only they drive, listed with the reason | ae09ca2 | run 066 |
| events to resident rings, swaps, missing doorbell to fetch | 1000 and 500 per kcycle, 13 cycles | 1000, 547, 10 | ae09ca2 | run 066 (bench) |
| slice utilization | 63%, within 3 points, placed and routed, spares counted | 62.6% placed, 64.2% routed | ae09ca2 | run 066 |
| top channels | at most 12 um | at most 10.08 um | ae09ca2 | run 066 |
| SLVT share | at most 32% of cells | slice 2.7%, top 9.2%, together 3.7% | ae09ca2 | run 066 |
| clock insertion | 650 ps, 760 through the divider | 469.4 ps to clk registers, 467.5 ps to axi_clk registers (flat, SS) | ae09ca2 | run 066 |
| static IR drop at 1.25 x workload | 3% summed; top 2.0%, slice 0.4% | top 1.06% VDD, 1.65% VDD_RING, 1.62% VSS; slice 0.27%; summed and scaled 1.33%, 2.41%, 2.37% | ae09ca2 | run 066 |
| power at TT on the workload | - | 328.92 mW with the slices, 40.14 mW a slice | ae09ca2 | runs 065, 066 |
| flat timing, top with eight B0 slices | 833 ps, every mode and corner | met: setup +23.3 ps at SS (func and mbist), hold +4.9 ps at FF, port setup +18.2 ps | ae09ca2 | run 066 |
| hand-off constraints | read alone, slack as sign-off's | 21 sessions of both levels within 2 ps of sign-off; rst_n's preset and clear arcs timed, and without their setting no path found (the check's case) | ae09ca2 | run 066 |
| mutants caught | 85% | slice 30 of 30 (control 19 of 20), top 29 of 30 (control 18 of 20): survivors 26 of the main draw and 101 and 108 of the control draw at the top, the mutations that are 100 and 107 in the other levels' draws (Testbench, section Mutants) | ae09ca2 | run 066 |
| own simulations on the final netlists | pass | 9 of 9: scan shift of slice (4 checks) and top (39) with the scan check's lists and its cases, four-state 12 of 12 and its wrong-ID case, BIST 3 of 3, A1's reset cases (6 of 6, 3 bad cases failing), slices-off 25 of 25 (10,811 always-on flops known, 520 s) and its wrong-ID case | ae09ca2 | run 066 |
| UPF on the final top netlist | every name resolves, every slice output through its clamp | check-upf-b0 passes with B0's patched UPF | ae09ca2 | run 066 |
| equivalence | equal to B0's RTL | slice and top proved (36 and 102 spare flops beyond the RTL); a slice output inverted, A1's RTL against B0's top netlist and release 1.0's top netlist against B0's RTL found unequal | ae09ca2 | runs 064, 066 |
| footprint | release 1.1's | frozen 4 of 4 at both levels (ports, pins, pin order, outline); SRAMs and slices at release 1.0's places and orientations | ae09ca2 | run 066 |
| whole sign-off | SIGNOFF PASS at both levels | slice: 30 passed; top: 31 passed (release runs, records compared; antenna, rebuilt and faults not applicable) | ae09ca2 | run 066 |
| CI (`make ci`) | passes, about 30 minutes; every delivered level routed, checked and proved | 35 steps passed, no listed miss, in 17.6 minutes alone (flows 6 threads a grade, checks 3): both grades' slices and tops through detailed routing, each held to the flow check (slack, router violations, unrouted nets from its routed DEF) and proved equal to its RTL, with bad cases; again 35 of 35 in 19.1 minutes at df05bb8 and 19.6 minutes at f711e02. Left to `make signoff`: sign-off's whole runs, the 1.4 GHz grade's coverage and mutants, the own simulations on the final netlists | 4d0437f, df05bb8, f711e02 | run 064 |

### 1.4 GHz grade (release 1.4)

Figures are those of release 1.4's release run (run 066, commit ae09ca2), which compared
sign-off's figures with the records of run 065; the rst_n and scan_out figures are `make
reset-timing-1400` on the final top at SS, in the same run.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| the three functional defects | a test for each that fails on the released RTL and passes after the mend | `+test=event_order` failed on release 1.2's RTL (run 063) and passes on the grade's: sign-off's bench 15 of 15 | ae09ca2 | runs 063, 066 |
| BIST select case analysis | select 0 in func and the views, 1 in mbist | `make check-case-analysis-1400` passes on the grade's mended files; release 1.2's values, kept as the check's inverted case, fail it | ae09ca2 | run 066 |
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 32,725 | ae09ca2 | runs 065, 066 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | 30,835 | ae09ca2 | runs 065, 066 |
| cells of all levels | 286,000 | 292,558 (sign-off's count of all levels after synthesis); 356,396 routed (8 x 38,386 + 49,308) | ae09ca2 | run 066 |
| core clock at SS, slice | 714 ps, every mode and corner | sign-off slack passes, 54 of 54 items (setup +11.1 ps, hold +8.7 ps) | ae09ca2 | runs 065, 066 |
| core clock at SS, top | 714 ps (axi 1.428 ns), every mode and corner | sign-off slack passes, 69 of 69 items (setup +22.1 ps, hold +3.3 ps) | ae09ca2 | runs 065, 066 |
| rst_n paths through the clamps | one period; about 180 ps to the far pass nets | 172.1 ps to the farthest pass net; +86.9 ps to the registers, +49.5 ps to scan_out | ae09ca2 | run 066 |
| slices' scan outputs through the clamps to scan_out | 357 ps inside the block | +20.4 ps at SS, +70.1 ps hold at FF | ae09ca2 | run 066 |
| flat timing, top with eight slices | 714 ps, every mode and corner | met: setup +22.7 ps at SS (mbist; func +23.4 ps), hold +3.3 ps at FF, port setup +20.1 ps | ae09ca2 | run 066 |
| hand-off constraints | read alone, slack as sign-off's | 21 sessions of both grade levels within 2 ps of sign-off | ae09ca2 | run 066 |
| events to resident rings, swaps, missing doorbell to fetch | 1000 and 500 per kcycle, 13 cycles | 1000, 547, 10 | ae09ca2 | run 066 (bench) |
| slice utilization | 63%, within 3 points, placed and routed | 62.9% placed, 64.7% routed | ae09ca2 | run 066 |
| top channels | at most 12 um | at most 10.08 um | ae09ca2 | run 066 |
| SLVT share | at most 32% of cells | slice 3.6%, top 19.8%, together 5.8% | ae09ca2 | run 066 |
| clock insertion | 650 ps, 760 through the divider | 457.0 ps to clk registers, 436.4 ps to axi_clk registers (flat, SS) | ae09ca2 | run 066 |
| static IR drop at 1.25 x workload | 3% summed; top 2.0%, slice 0.4% | top 1.51% VDD, 1.95% VDD_RING, 1.92% VSS; slice 0.32%; summed and scaled 1.88%, 2.84%, 2.79% | ae09ca2 | run 066 |
| power at TT on the workload | - | 388.35 mW with the slices, 47.43 mW a slice | ae09ca2 | runs 065, 066 |
| mutants caught | 85% | the grade's RTL differs from B0's only in the revision bits and A1's reset; sign-off's mutants: slice 30 of 30 (control 19 of 20), top 28 of 30 (control 18 of 20): survivors 6, 26, 100 and 107 at the top, as in release 1.2 | ae09ca2 | run 066 |
| own simulations on the final netlists | pass | slices-off 25 of 25 (10,706 always-on flops known, 511 s); scan shift 4 and 39 checks; BIST 3 of 3; four-state 12 of 12; reset 22 of 22 with its 3 bad cases failing | ae09ca2 | run 066 |
| UPF on the final top netlist | every name resolves, every slice output through its clamp | check-upf-1400 passes with the patched UPF | ae09ca2 | run 066 |
| equivalence | equal to its RTL (release 1.1's patched copy with the mend) | slice and top proved; release 1.0's top and each netlist with an output inverted found unequal | ae09ca2 | runs 064, 066 |
| footprint | the 1.2 GHz grade's | frozen 4 of 4 at both levels; SRAMs and slices at the same places and orientations | ae09ca2 | run 066 |
| whole sign-off | SIGNOFF PASS at both levels | slice: 30 passed; top: 31 passed (release runs, records compared) | ae09ca2 | run 066 |
| CI (`make ci`) | passes, about 30 minutes | as the 1.2 GHz grade's row: the grade's slice and top routed, flow-checked and proved in the same 17.6 minutes | 4d0437f | run 064 |

### 1.2 GHz grade (release 1.3, revision A)

Figures are those of release 1.3's release run (run 061, commit a300d44), which compared
sign-off's figures with the whole runs recorded in runs 058 (A0's slice), 059 (A0's top) and 060
(A1's top); A1's reset groups are `make reset-timing-a1` on A1's final top in the same run, the
worst of func, func_off and mbist. Where A0 and A1 differ, both are given.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| ID register | 0x52434DA0 on A0, 0x52434DA1 on A1, 0x52434D01 in releases 1.1 and 1.2 | read on each final netlist by the four-state and slices-off runs: 0x52434DA0, 0x52434DA1; the benches of releases 1.1 and 1.2 unchanged | a300d44 | runs 059, 060, 061 |
| spare groups, contents and reach | every standard cell within about 25 um of a group; the plan's contents; three SLVT DFFASRHQNx1 beside each reset synchronizer | slice: 19 groups, 342 spare cells (0.9% of logic cells), largest distance 22.9 um; top: 50 groups, 2 of them synchronizer groups (three SLVT flops within 1.5 um), 904 spare cells (1.8%), 23.9 um | a300d44 | runs 058, 059, 061 |
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 32,891 (as release 1.1; spares are inserted in placement) | a300d44 | runs 058, 061 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | A0 30,575; A1 30,284 (A1's RTL, which sign-off's equivalence compares with A1's netlist) | a300d44 | runs 059, 060, 061 |
| cells of all levels | 286,000 | 293,703 as synthesized (8 x 32,891 + 30,575); 360,486 routed in A0 with the spares | a300d44 | run 061 |
| core clock at SS, slice | 833 ps, every mode and corner | sign-off slack passes, 54 of 54 items (setup +26.1 ps, hold +7.2 ps) | a300d44 | runs 058, 061 |
| core clock at SS, top | 833 ps, every mode and corner | A0: 69 of 69 items (setup +32.1 ps, hold +8.4 ps); A1: 81 of 81 items (setup +31.8 ps, hold +7.5 ps) | a300d44 | runs 059, 060, 061 |
| room for A1 in A0 | about 200 ps on reset's tree; one gate and its wire on the handshakes and gate enables | 273.1 ps on reset's tree (200 kept), 244.1 ps on reset_next (180 kept), 142.4 ps on the handshakes and 589.4 ps on the gate enables (65 kept, the slowest AND function of a group at SS with its wire) | a300d44 | runs 059, 061 |
| A1's ECO, metal only | 0 cells added, removed, resized or moved | 0, 0, 0, 0; 39 spares of 17 groups and one revision tie connected; 77 nets routed again | a300d44 | runs 060, 061 |
| GDS XOR of A0 and A1 | front-end layers and M1 identical | identical; V1 to M7 differ (list in run 060) | a300d44 | runs 060, 061 |
| rst_n, one period, to every point reset reaches directly | 833 ps at SS, ignoring clock latency | worst +59.7 ps (rst_n through reset's tree); n_pwr_req +160.0 ps, handshakes +121.9 ps at the pin, gate enables +413.1 ps | a300d44 | runs 060, 061 |
| rst_n through the clamps | two periods to the registers; 1.5 periods to scan_out | +602.7 ps; scan_out +179.1 ps | a300d44 | runs 060, 061 |
| A1's clocked reset paths | one period, hold at FF | reset's tree +159.8 / +74.3 ps, reset_next +195.5 / +65.6 ps, handshakes +168.5 / +53.2 ps, gate enables +525.2 / +84.5 ps (setup SS / hold FF) | a300d44 | runs 060, 061 |
| rst_n at the synchronizer's flops | within the minimum low time's budget | 148.5 ps at SS at all three (spread 0.0 ps; 0.1 ps at FF); copies 48.3 and 475.0 ps; minimum low time 200 ps (Interface) | a300d44 | runs 060, 061 |
| A1's reset cases | pass on A1, fail on A0 | 6 of 6 runs pass on A1 (release 1.1's 22 checks, A1's three cases, release 1.1's two former bad cases); A1's 3 cases fail on A0 at their own checks | a300d44 | run 061 |
| scan | every flop in a chain or listed | 10,679 of 10,679 scan flops in 6 chains; 99 spare flops as spares; A1: 5 untested flops with 17 cells and 24 inputs, with the reason | a300d44 | run 061 |
| events to resident rings, swaps, missing doorbell to fetch | 1000 and 500 per kcycle, 13 cycles | 1000, 547, 10 | a300d44 | run 061 (bench) |
| slice utilization | 63%, within 3 points, placed and routed, spares counted | 63.0% placed, 64.7% routed | a300d44 | runs 059, 061 |
| top channels | at most 12 um | at most 10.08 um | a300d44 | run 061 |
| SLVT share | at most 32% of cells | slice 2.1%; A0 top 10.5%, together 3.3%; A1 the same (its spares are of A0's cells) | a300d44 | run 061 |
| clock insertion | 650 ps, 760 through the divider | A0: 444.4 ps to clk registers, 431.9 ps to axi_clk registers (flat, SS); A1 444.6 and 432.0 ps | a300d44 | run 061 |
| static IR drop at 1.25 x workload | 3% summed; top 2.0%, slice 0.4% | A0 top 1.10% VDD, 1.65% VDD_RING, 1.62% VSS; slice 0.27%; summed and scaled 1.38%, 2.41%, 2.37%; A1 the same to 0.01% | a300d44 | runs 059, 060, 061 |
| power at TT on the workload | - | A0 328.62 mW with the slices, 40.14 mW a slice; A1 328.6 mW | a300d44 | runs 058, 059, 060 |
| flat timing, top with eight A0 slices | 833 ps, every mode and corner | A0: setup +34.6 ps at SS, hold +7.1 ps at FF; A1: setup +34.6 ps, hold +7.1 ps | a300d44 | run 061 |
| hand-off constraints | read alone, slack as sign-off's | A0: 21 sessions of both levels within 2 ps of sign-off; A1: 19 of 21 sessions within 2 ps; func and mbist setup at SS 32.2 ps against sign-off's 34.4 ps, 2.2 ps apart: a listed miss | a300d44 | run 061 |
| mutants caught | 85% | as release 1.1: survivors 6, 26, 100, 107 at the top, 107 of the slice's control draw | a300d44 | runs 058, 059, 060 |
| own simulations on the final netlists | pass | A0: 9 of 9 (scan shift of slice and top, four-state and its wrong-ID case, BIST, reset with its bad cases, slices-off in 551 s); A1: 6 of 6 | a300d44 | run 061 |
| UPF on the final top netlists | every name resolves, every slice output through its clamp | check-upf-a0 and check-upf-a1 pass with each revision's patched UPF | a300d44 | run 061 |
| equivalence | each revision equal to its RTL | both A0 levels and A1's top proved; A0's top against release 1.1's RTL and A1's against A0's RTL found unequal; the stored bits beyond the RTL are spare flops | a300d44 | run 061 |
| footprint | release 1.1's | frozen 4 of 4 at A0's levels, 5 of 5 at A1 (base layers kept); SRAMs and slices at release 1.1's places | a300d44 | runs 058, 059, 060, 061 |
| whole sign-off | SIGNOFF PASS at every level | A0's slice: 30 passed; A0's top: 31 passed; A1's top: 31 passed (release runs, records compared) | a300d44 | run 061 |
| CI (`make ci`) | passes, about 30 minutes | 41 steps passed, no listed miss, in 22.8 minutes (flow 6 threads, checks 4), beside the end of run 060 | d0d94e4 | run 062 |

### 1.4 GHz grade (release 1.2)

Figures are those of release 1.2's release run (run 053, commit eb3766f), which compared sign-off's
figures with the grade's recorded whole runs (runs 050 and 051); the rst_n and scan_out figures are
`make reset-timing-1400` on the final top at SS, in the same run.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 34,442 | eb3766f | runs 050, 053 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | 30,419 | eb3766f | runs 051, 053 |
| cells of all levels | 286,000 | 305,955 as synthesized (8 x 34,442 + 30,419); 368,179 routed | eb3766f | run 053 |
| core clock at SS, slice | 714 ps, every mode and corner | sign-off slack passes, 54 of 54 items (setup +10.1 ps, hold +9.4 ps) | eb3766f | runs 050, 053 |
| core clock at SS, top | 714 ps (axi 1.428 ns), every mode and corner | sign-off slack passes, 69 of 69 items (setup +2.1 ps, hold +5.8 ps) | eb3766f | runs 051, 053 |
| rst_n paths through the clamps | one period; about 180 ps to the far pass nets | 194.7 ps to the farthest pass net; +74.2 ps to the registers, +39.5 ps to scan_out | eb3766f | runs 049, 053 |
| slices' scan outputs through the clamps to scan_out | 357 ps inside the block | +1.5 ps at SS, +72.2 ps hold at FF; no bound of their own needed | eb3766f | runs 049, 053 |
| flat timing, top with eight slices | 714 ps, every mode and corner | met: setup +5.3 ps at SS, hold +5.8 ps at FF, port setup +1.7 ps | eb3766f | run 053 |
| hand-off constraints | read alone, slack as sign-off's | 21 sessions of both grade levels within 2 ps of sign-off | eb3766f | run 053 |
| events to resident rings | 1000 per kcycle | 1000 | eb3766f | run 053 (bench, hits) |
| swaps | 500 per kcycle | 547 | eb3766f | run 053 (bench, swaps) |
| missing doorbell to fetch | 13 cycles | 10 | eb3766f | run 053 (bench, latency) |
| slice utilization | 63%, within 3 points, placed and routed | 63.4% placed, 65.1% routed | eb3766f | run 053 |
| top channels | at most 12 um | at most 10.08 um | eb3766f | run 053 |
| SLVT share | at most 32% of cells | 9.3% slice, 20.3% top, 10.8% together | eb3766f | run 053 |
| clock insertion | 650 ps, 760 through the divider | 451.6 ps to clk registers, 423.1 ps to axi_clk registers (flat, SS) | eb3766f | run 053 |
| static IR drop at 1.25 x workload | 3% summed; top 2.0%, slice 0.4% | top 1.60% VDD, 1.95% VDD_RING, 1.92% VSS (before the grid change 2.23%, -, 2.68%); slice 0.32%; summed and scaled 2.00%, 2.84%, 2.79% | eb3766f | runs 049, 053 |
| power at TT on the workload | - | 388.29 mW top with slices; 47.41 mW a slice | eb3766f | runs 050, 051 |
| mutants caught | 85% | as release 1.1: survivors 6, 26, 100, 107 at the top, 107 of the slice's control draw | eb3766f | runs 050, 051 |
| own simulations on the final netlists | pass | slices-off 25 of 25 (10,679 always-on flops known); scan shift 4 and 39 checks; BIST clean and stuck 3 of 3; four-state 12; reset 22 of 22 with its 3 bad cases failing | eb3766f | run 053 |
| UPF on the final top netlist | every name resolves, every slice output through its clamp | check-upf-1400 passes with the patched UPF | eb3766f | run 053 |
| equivalence | equal to release 1.1's RTL | slice and top proved; release 1.0's top found unequal | eb3766f | run 053 |
| footprint | the 1.2 GHz grade's | frozen 4 of 4 at both levels; SRAMs and slices at the same places and orientations | eb3766f | runs 050, 051, 053 |
| whole sign-off | SIGNOFF PASS at both levels | slice: 29 passed; top: 30 passed (release runs, record compared) | eb3766f | run 053 |
| CI (`make ci`) | passes, about 30 minutes | 33 steps passed, no listed miss, in 22.0 minutes (flow 6 threads, checks 4; its first 6 minutes beside the end of run 053) | 1131bd4 | run 055 (run 054: 43.5 minutes beside other runs) |

### 1.2 GHz grade (release 1.1)

Figures of release 1.1 are those of its release run (run 047, commit b0feef1), which compared
sign-off's figures with the ECO's recorded whole run (run 044) and found them equal; the rst_n
timing of the router is from the ECO record (run 043). The slice's
are release 1.0's, whose layout release 1.1 keeps.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 32,891 (CACHE_ENTRIES 14) | de07a93 | runs 041, 047 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | 30,663 for the patched RTL (1.0: 30,636) | b0feef1 | run 047 |
| cells of all levels | 286,000 | 293,714 as synthesized | b0feef1 | run 047 |
| core clock at SS, slice | 833 ps, every mode and corner | sign-off slack passes, 54 of 54 items (setup +29.6 ps, hold +8.1 ps) | de07a93 | runs 041, 047 |
| core clock at SS, top | 833 ps, every mode and corner | sign-off slack passes, 69 of 69 items (setup +27.0 ps, hold +7.8 ps; 1.0: +28.1, +7.8) | b0feef1 | run 047 |
| clamps close when rst_n falls | with no clock, within one clk period | 232 ps to the far pass nets, 372 ps to scan_out at SS; every clamp output 0 from power-on and 1 ps after rst_n falls with clk stopped (four-state, 22 of 22) | b0feef1 | run 047 |
| rst_n paths through the clamps | one period, scan_out within 416 ps | +44.0 ps to scan_out, +22.4 ps to the registers (the router's timing at SS) | b0feef1 | runs 043, 047 |
| ECO's own goals | 12 cells, none moved, 16 nets | 12 cells added, 0 moved, removed or resized, 16 nets rerouted, 0 router violations | b0feef1 | runs 043, 047 |
| flat timing, top with eight slices | 833 ps, every mode and corner | met: setup +29.3 ps at SS, hold +8.2 ps at FF, port setup +21.2 ps | b0feef1 | run 047 |
| hand-off constraints | read alone, slack as sign-off's | 12 sessions of the ECO top within 1.5 ps of sign-off | b0feef1 | run 047 |
| events to resident rings | 1000 per kcycle | 1000 | b0feef1 | run 047 (bench, hits) |
| swaps | 500 per kcycle | 547 | b0feef1 | run 047 (bench, swaps) |
| missing doorbell to fetch | 13 cycles | 10 | b0feef1 | run 047 (bench, latency) |
| slice utilization | 63% | 62.9% placed, 64.6% routed | de07a93 | run 041 |
| top channels | at most 12 um | at most 10.08 um | b0feef1 | run 047 |
| SLVT share | at most 32% of cells | 2.8% slice, 9.8% top, 3.8% together | b0feef1 | run 047 |
| clock insertion | 650 ps, 760 through the divider | 461.1 ps to clk registers, 434.5 ps to axi_clk registers (flat, SS) | b0feef1 | run 047 |
| static IR drop at 1.25 x workload | 3% summed over the levels | top 1.32% VDD, 1.67% VDD_RING, 1.64% VSS (as 1.0); slice 0.27%; summed and scaled, 1.66% VDD, 2.43% VDD_RING, 2.39% VSS | b0feef1 | run 047 (make measure-top-eco) |
| power at TT on the workload | - | 331.95 mW (1.0: 331.94) | b0feef1 | run 047 |
| mutants caught | 85% | slice 30 of 30 (control 19 of 20), top 28 of 30 (93.3%; control 18 of 20) | b0feef1 | runs 041, 047 |
| slices-off netlist simulation | passes on the final netlist | 25 of 25 checks on the ECO top, none of 10,679 always-on flops unknown | b0feef1 | run 047 |
| scan shift, BIST and four-state runs on the final netlists | pass | scan shift 39 top checks; BIST 3 of 3 clean and with a stuck bit; four-state 12 of 12 | b0feef1 | run 047 |
| UPF on the final top netlist | every name resolves, every slice output through its clamp | check-upf-eco passes with the patched UPF: every enable from rst_n, scan_mode and iso_n | b0feef1 | run 047 |
| equivalence of the ECO top | equal to the patched RTL | proved (exit 0 in 23 s); the 1.0 netlist found unequal | b0feef1 | run 047 |
| whole sign-off | SIGNOFF PASS at both levels | slice: 29 passed; ECO top: 31 passed (release runs, record compared) | b0feef1 | run 047 |
| CI (`make ci`) | passes, about 30 minutes | 27 steps passed, no listed miss, in 15 minutes alone (flow 6 threads, checks 4) | 56aedde | run 048 |

## Known limits

What the sign-off runs and the project's own checks leave open, as measured:

- Release 1.4, a context access may wait behind a stalled engine: it waits for every return taken
  before it to enter its slice, and a slice whose hand-off queue is full behind an engine with its
  work port stalled takes no return, so CTX_STATUS stays busy until the engine takes work again.
  That is the order the interface asks for (Interface, section Context access); the bench's
  access_return case releases the engine 20 to 300 cycles after the access.
- Release 1.4, BIST select written back to 0 within about 15 cycles of the start, before the spine
  has drained into the slices, lets an event from before BIST reach a slice after it (Design
  review, 1.4-D6). The RTL does not guard it; the interface has software write select 0 only after
  done, which March C- reaches thousands of cycles later. No test drives that case.
- Release 1.4, B0's reset register reaches the registers behind the clamps in one period: B0 keeps
  A1's reset but not A1's two-period exception on those paths, and they meet 833 ps at SS with
  +18.8 ps (func and mbist, to a register of the work merge in u_stop2), the smallest margin of
  `make reset-timing-b0` (run 066). Sign-off times the same paths as part of its slack check.
- Release 1.4, B0's untested logic: the core reset's three flops (u_core_reset.stage0, stage1,
  reset_q) are DFFASRHQNx1 with no scan twin, left out of the chains; they and the 17 cells and
  22 inputs that only they drive are untested by scan, and the scan check lists them with that
  reason (run 066).
- Release 1.4, the 1.4 GHz grade's ID register still reads 0x52434D01, as in releases 1.1 and
  1.2, so software cannot tell release 1.4's 1.4 GHz layout from release 1.2's by the ID; only
  the 1.2 GHz grade carries a revision ID (0x52434DB0 in B0).
- Release 1.4 lays out both grades again on all layers: no metal-only change was possible, since
  the mend reaches every slice and the top's spine. B0 starts a new base; A1's spare groups and
  revision ties are placed again in B0 (18 groups in the slice, 49 at the top).
- Release 1.3, A1's hand-off constraints: read alone, they give setup +32.2 ps at SS in func and
  mbist where A1's sign-off gives +34.4 ps (scan_in[15] to slice 3's scan_in[3]), 2.2 ps apart
  against the hand-off timing check's 2 ps; the other 19 sessions are within it, and A0's 21 all
  are (run 061). The check fails in `make signoff` at commit a300d44, a listed miss; the cause was not
  traced. A likely one, not confirmed: the hand-off SDC places each port budget against one
  register for all three corners (for scan_in[15] a clk pin in u_stop3), where sign-off picks one a
  corner (see the limit on the hand-off constraints' port budgets below). An integrator timing A1 with the hand-off SDC sees that path 2.2 ps pessimistic.
- Release 1.3, the asynchronous assertion's race: rst_n now resets the block at once, without
  clk, so a transfer offered at the first clk edge after rst_n falls may be taken by the neighbour
  and dropped inside. The host fabric, the DMA engines and the AXI master must be reset with rst_n
  (Interface, section Reset in release 1.3 (revision A1) and release 1.4 (revision B0)).
- Release 1.3, rst_n's minimum low time at the pin is 200 ps. It is derived from the kit's
  pulse-width limit of the asynchronous pins at SS, about 100 ps at the 100 ps slew that rst_n has
  at the synchronizer's three flops (148.5 ps from the pin at SS), their spread (0.0 ps at SS,
  0.1 ps at FF) and the narrowing of the pulse through rst_n's buffers, which A1's reset report does
  not measure: it finds rst_n's rising arrival at each asynchronous pin, not its falling one. The
  simulations run without cell delays, so the 200 ps case checks the function, not the limit.
- Release 1.3, A1's untested logic: the three synchronizer flops and the two copies of the reset
  register are DFFASRHQNx1 with no scan twin, and scan_mode selects A0's synchronizer and holds
  the clamps and n_pwr_req open, so these 5 flops, the 17 cells and 24 inputs that only they drive
  are not tested by scan. The scan check lists them as untested with that reason, not as spares.
- Release 1.3, spare count and reach: A0's top has 50 groups and 904 spare cells, 1.8% of its
  logic cells, where the plan put the cost at about 1%: the top's logic lies in a spine 570 um long
  and 56 um high, which two rows of groups 33 um apart cover, besides the groups at the places that
  the plan names. Every logic cell lies within 23.9 um of a group at the top and 22.9 um in the
  slice (19 groups, 342 cells, 0.9%), against the plan's about 25 um.
- Release 1.3, A1's reset is A1's RTL with two copies of its reset register, one beside each side's
  port registers, since one register in the spine's middle could not reach both ends through spare
  buffers within the ports' budgets. Synthesis of the RTL has one register; the equivalence proof
  takes the copies as clones and starts from one clk tick with rst_n low, since the copies may power
  up unequal.
- Release 1.3, A1's bounds on rst_n: rst_n to the seven handshakes is one period at the pin, not the
  port budget, since rst_n has no clock for the neighbour's share to apply to; the paths from the
  core reset register through the clamps have two periods, since iso_n is 0 at that edge, which A1's
  reset cases hold on the final netlist (every clamp output 0 through the releasing edge). A1's
  worst reset group in the flow's timing is rst_n through reset's tree, +45.8 ps at SS (run 060).
- Release 1.3, A0's placement hook marks the core reset register and the synchronizer's last stage
  not to be touched, for A1's muxes; the router's repair upsized both all the same (SDFHx3 and
  SDFHx2). A1 met its reset groups on that layout.
- Release 1.3's layout on a new machine differs from the one that runs 056 and 057 describe (50
  spare groups where those had 48, the flow's setup +24.1 ps where they had +34.3 ps); the cause was
  not traced. The released layout is the one that the committed files build (runs 059 to 061), and
  two builds of it with 6 and 8 threads gave the same flow figures.
- The 1.4 GHz grade's top meets 714 ps with +22.1 ps of setup (slice 6's fetch_valid through its
  clamp to the east stop's fetch merge clock gate) and +3.3 ps of hold at sign-off in release 1.4
  (run 066; release 1.2 had +2.1 and +5.8 ps), and +20.4 ps on the slices' scan outputs to scan_out
  in the flow's own timing. Its static drop on VDD_RING, 1.95%, lies 0.05 points under the top's
  2.0%, and the summed VDD_RING figure 2.84% under the 3%. A change to the grade's top has to be judged by sign-off's slack and ir checks, not
  by the flow's figures: these read up to 12 ps (rst_n to scan_out) and 11 ps (AXI output hold
  against the forwarded clock) from sign-off's during closure (run 049).
- The grade's top ends with an ECO stage of threshold swaps on its final database, timed in a
  session of its own on the flow's extraction, not on sign-off's. Its margin of 25 ps covers the
  difference seen in run 049; a miss it can't see would show at sign-off's slack check.
- The slices-off netlist run simulates on one thread. Its stall on four threads was not traced to
  a cause inside the simulator: the values were the same at every step and only the speed varied,
  so the run is taken to have depended on the simulator's scheduling across threads (run 052). The
  120 s note of the reported stall was not seen again here. CI runs no simulation of its own and
  has no time limit of its own; sign-off's checks inside it are not wrapped.
- The grade keeps release 1.1's deviations below: the bench's port-level check of iso_n, the
  crossing from rst_n taken on its reason, the same four mutant survivors at the top, the sampled
  drc windows (212,403 unjudged markers at the grade's top), no device LVS and typical-only SRAM
  views.

- Sign-off's drc draws a sample of windows: 40 of the slice's 196 and 413 of the top's 2,065 (a
  second draw of as many passed at both levels in run 037). It does not judge markers in rules that
  stock blocks break too. Two thirds of the top's (run 034) lay on its own grid, one V7.M8.AUX.2
  marker for each V7 cut under the 2 um M8 straps (run 038); M7 now meets M8 at twice the minimum
  cut pitch, which took the top's unjudged markers from 350,702 to 208,368 in 1.0's release run
(208,382 on the ECO top, runs 044 and 047). The
  rest lie on the slices' grid stacks (whose dense M6 to M7 arrays carry up to 5.3 mA each), the
  spine's M2 to M4 vias under the worst VSS point, the router's vias and wires, and the kit's cells,
  as in stock blocks. The slice keeps its 30,508, half of them on its own grid, whose drop (0.27%)
  is within its share.
- Antenna is not applicable at either level: sign-off prints that the kit has no antenna rules.
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts
  no device.
- The SRAMs have typical timing views only, so every path through an SRAM is timed by typical
  delays at all three corners, and their power is the specification's figure: sign-off's slack on
  those paths, its power and the static drop are estimates. The drop is static, the levels' drops
  are summed by `make measure-top`, not in one analysis, and power is at TT on the workload,
  without glitch power.
- Four mutants survive at the top (6 and 26 of the main draw, 100 and 107 of the control draw)
  and one in the slice's control draw. Each is argued unreachable at the ports, or visible only
  where the interface defines nothing or leaves the cycle free (mutant 26: a hand-off one cycle
  later, which the interface's throughput paragraph allows), in the Testbench document (section
  Mutants). Mutant 10 is now caught in any slice whatever the seed by the work queue sweep of the
  ordering run.
- The slice's own equivalence proof lets one unknown of the RTL stand for any value: the 13-entry
  release queue's read past its end, which the pointers never reach (run 035). Its pass line says
  so, and any other unknown refuses the job.
- Clock rule: clk may stop while rst_n is low, but at least eight rising clk edges must occur with
  rst_n low before it rises, from power-on too, since iso_n and the sequencer are reset only
  through the reset synchronizer. The regulator must keep VDD_RING up one clk period (833 ps)
  after n_pwr_req falls, the bound on both the n_pwr_req and the clamp paths (Integration notes).
  This replaces release 1.0's limit, under which the clamps closed only at the 4th clk edge after
  rst_n fell.
- The ECO's bench checks each release of rst_n from the ports (n_pwr_req 0 one clk edge later)
  and not by an assertion on iso_n, since sign-off's design check refuses a bench that reaches
  inside the design. The 17 fill and decap cells that the ECO replaced are listed in its report,
  not under `except` in its `[frozen]` table, since sign-off leaves fill out of its comparison and
  fails names that match no change. The crossing from rst_n through the clamps is taken on its
  reason (scheme other, printed as not verified); the four-state phase runs hold that reason.
- The hand-off constraints' port budgets count from one reference register for all three corners,
  where sign-off picks one a corner: every session came within 1 ps of sign-off on the 8175704 build
  (run 039) and within 1.4 ps on the release build (run 041). OpenSTA with the kit's sequential
  Liberty as shipped leaves the registers behind clock gates untimed in shift; check-handoff-sta
  reads copies without that arc condition.
- Flat timing reads the top's hand-off constraints. Its output setup at SS counts the reference
  register's early clock arrival where the top's own sign-off counts the late one, so flat output
  setup could come out lower than sign-off's; on the release build the flat port figures are
  within 1.3 ps of the top's own sign-off in every mode (run 041).
- The bench never sees BIST report a failing slice, which the project's own BIST simulation does.

## Using the repository

Needed tools: the machine's `signoff` command (the project's sign-off, which alone says whether
the design is signed off), the synthesis, router, simulator and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD
(`openroad`, `sta`), KLayout's Python in `$PYTHON_EXE`, Verilator, GNU make and bash, and Python 3
with pytest. The test command, which CI runs, is

    make ci

The whole sign-off of a clean checkout, release 1.4 of both speed grades, is

    make signoff

It builds release 1.0's levels, the footprint that both grades keep and their sign-off's frozen
start, beside revision B0's slice and top with their views and reset timing report and the 1.4 GHz
grade's slice and top with their views. Each grade then runs in a lane of its own, side by side:
sign-off's release run of its slice and then of its top (`signoff/rcm_slice_b0.toml`,
`signoff/rcm_top_b0.toml`; `signoff/rcm_slice_1400.toml`, `signoff/rcm_top_1400.toml`), each
compared with its whole run's figures in `runs/signoff.csv`, and beside them the project's own
scripts on the same build. For B0 these are `make checks-b0` (floorplan, footprint and spare checks
with their bad cases, check-upf with B0's UPF, slice utilization, the reset timing report and its
bad case, equivalence with B0's RTL and the bad cases), `make sims-b0` (scan shift with the scan
check's list of spares and unscanned flops, four-state with B0's ID and reset table, BIST, A1's
reset cases, slices-off), the case-analysis check and the simulations' bad cases, and after the
sign-off runs `make checks-b0-signoff` (flat timing with eight B0 slices, the measured targets,
the hand-off constraints and their timing against sign-off's). For the 1.4 GHz grade they are
those of `flow/grade_checks.mk` (floorplan and footprint, check-upf, equivalence and its bad case,
scan shift, BIST, four-state, slices-off and reset runs, measured targets, the rst_n and scan_out
timing report, and after sign-off flat timing at 714 ps, the summed drop and the hand-off timing).
Threads are pinned in the Makefile (flow 4 for each of the three builds; sign-off 6 for each run,
with the own scripts on 1 beside each). Each step prints one line with PASS or FAIL and its
seconds, kept in `build/signoff.summary`, and the command fails if any step fails or can't run;
`make -n signoff` lists the steps. A clean run took 109 minutes here (run 066). `make signoff-slice-b0 signoff-top-b0
RECORD=1` and `make signoff-slice-1400 signoff-top-1400 RECORD=1` write the whole runs' figures to
`runs/signoff.csv`, since a release run only compares with them. `make handoff-1.4` then writes
the hand-off views of both grades in `build/handoff_b0` and `build/handoff_1400` (see
`doc/handoff.rst`).

Releases 1.1 to 1.3 are signed off by `make signoff` at their own commits: b0feef1 (release 1.1,
run 047), eb3766f (release 1.2, run 053) and a300d44 (releases 1.3 and 1.2, run 061). Their rules
(release 1.1's ECO, A0, A1's ECO, `make revision-a`) stay in the tree outside `make`, `make
signoff` and CI.

Other targets: `make revision-b0` and `make grade-1400` build each grade's levels with their
views, `make images-b0` and `make images-1400` draw them, `make final-rcm_slice views-slice
final-rcm_top` builds both levels of release 1.0 to GDS, `make eco-copy-revision_b` and `make
eco-copy-event_order` write the grades' patched copies, `make sims` the project's own simulations
on the RTL, `make model` the protocol models, `make bench` the testbench on release 1.0's RTL and
`make images` release 1.0's pictures. `build/` is the build folder.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst`, the testbench in `doc/verification.rst`, the project's
own simulations in `doc/verification_own.rst`, integration notes in `doc/integration.rst` and the
hand-off views in `doc/handoff.rst`. `runs/` keeps the table of runs (`runs/runs.csv`) and a short
record of each run that decided something.
