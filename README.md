# Muntinlupa-RCM

Muntinlupa-RCM is the ring context manager of a USB4 host router, in ASAP7 at 1.2 GHz. It keeps
the 256-bit contexts of 512 transmit and 512 receive rings, turns doorbells, completions and
descriptor returns into descriptor fetches and work for two DMA engines, and holds the registers,
memory BIST control and power sequencer. Eight identical slices (`rcm_slice`, 64 rings of each
direction, three SRAMs each) are hardened once and placed eight times on the switched supply
VDD_RING, under an always-on top (`rcm_top`) on VDD.

![The routed top: eight slices in two rows around the spine, whose signal wiring fills the middle](runs/img/top_routed.png)

The picture is the routed top of the release build (run 041), drawn by OpenROAD from its DEF by
`make images`; the slices appear as their abstracts, and the supply grid is left out. The plan's
slice floorplan section shows the routed slice.

**Status.** Release 1.0 is the design at commit de07a93. `make signoff` on a clean clone of that
commit, with an empty build folder, passed all 19 steps (run 041): both levels end in SIGNOFF PASS
as sign-off's release runs, with their figures compared with `runs/signoff.csv`, and every one of
the project's own scripts passes on the same build. `signoff/pending`, where a known miss would
stand with its figure and reason, is empty.

## Release 1.0

- **Commit:** de07a93. Later commits change records, documents and pictures only.
- **Verdicts** (run 041, `signoff run --release` on one clean build):
  `SIGNOFF PASS rcm_slice: 29 passed` and `SIGNOFF PASS rcm_top: 30 passed`; not applicable:
  frozen, antenna, rebuilt and faults at both levels, and levels at the slice.
- **Release run:** `make signoff` then `make handoff` on a clean clone (run 041): 19 steps passed in
  143 minutes on at most 15 threads, and the hand-off set of 31 files was written with its
  MANIFEST.txt in 32 seconds.
- **Hand-off:** `make handoff` after `make signoff` collects GDS (the top with the slices merged),
  LEF, Liberty at three corners, the final netlists, SPEF at SS, TT and FF, plain hand-off SDC per
  level and mode, the UPF, the bump assignment, both pin orders and the slices-off logs into
  `build/handoff` (`doc/handoff.rst` gives each view's source and what last read it).
- **Closed in this release:** n_pwr_req is 0 from power-on while rst_n is low, with no clock; the
  UPF applies to the RTL and the final netlists, held by `make check-upf`; hand-off constraints read
  without the sign-off tool and reproduce its slack within 1.4 ps; mutant 10 is caught in any slice
  whatever the seed; sparser V7 arrays in the top's grid took its unjudged drc markers from 350,702
  to 208,368; and one command signs off a clean checkout.
- **Open:** the items under Known limits below, none of which sign-off fails.

## Targets

| target | specification | measured | commit | run |
|---|---|---|---|---|
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 32,891 (CACHE_ENTRIES 14) | de07a93 | run 041 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | 30,636, with the clamps as gates of their own (26,683 before) | de07a93 | runs 040, 041 |
| cells of all levels | 286,000 | 293,687 as synthesized (8 x 32,887 logic cells and the top's 30,591) | de07a93 | run 041 |
| core clock at SS, slice | 833 ps, every mode and corner | sign-off slack passes, 54 of 54 items (setup +29.6 ps, hold +8.1 ps) | de07a93 | run 041 |
| core clock at SS, top | 833 ps, every mode and corner | sign-off slack passes, 69 of 69 items (setup +28.1 ps, hold +7.8 ps) | de07a93 | run 041 |
| flat timing, top with eight slices | 833 ps, every mode and corner | met: setup +29.3 ps at SS, hold +8.2 ps at FF; port paths within 1.3 ps of the top's own sign-off | de07a93 | run 041 |
| hand-off constraints | read alone, slack as sign-off's | 21 sessions within 1.4 ps of sign-off | de07a93 | run 041 |
| events to resident rings | 1000 per kcycle | 1000 | de07a93 | run 041 (bench, hits) |
| swaps | 500 per kcycle | 547 | de07a93 | run 041 (bench, swaps) |
| missing doorbell to fetch | 13 cycles | 10 | de07a93 | run 041 (bench, latency) |
| slice utilization | 63% | 62.9% placed, 64.6% routed | de07a93 | run 041 |
| top channels | at most 12 um | 9.90 to 10.08 um | de07a93 | run 041 |
| SLVT share | at most 32% of cells | 2.8% slice, 9.8% top, 3.8% together | de07a93 | run 041 |
| clock insertion | 650 ps, 760 through the divider | 461.1 ps to clk registers, 434.5 ps to axi_clk registers (flat, SS) | de07a93 | run 041 |
| static IR drop at 1.25 x workload | 3% summed over the levels | slice 0.27% on VDD and VSS (its share 0.4%); top 1.32% VDD, 1.67% VDD_RING, 1.64% VSS (its share 2.0%); summed and scaled, 1.66% VDD, 2.43% VDD_RING, 2.39% VSS | de07a93 | run 041 |
| mutants caught | 85% | slice 30 of 30 (control 19 of 20), top 28 of 30 (93.3%; control 18 of 20) | de07a93 | run 041 |
| slices-off netlist simulation | passes on the final netlist | 25 of 25 checks, none of 10,679 always-on flops unknown | de07a93 | run 041 |
| scan shift, BIST and four-state runs on the final netlists | pass | scan shift 4 slice and 39 top checks; BIST 3 of 3 clean and with a stuck bit; four-state 12 of 12, n_pwr_req 0 from power-on | de07a93 | run 041 |
| UPF on the final top netlist | every name resolves, every slice output through its clamp | check-upf passes: 3,904 outputs, each through its own clamp | de07a93 | run 041 |
| whole sign-off | SIGNOFF PASS at both levels | slice: 29 passed; top: 30 passed (release runs, record compared) | de07a93 | run 041 |
| CI (`make ci`) | passes, about 30 minutes | passes in 20 minutes, 19 steps, no listed miss (33.5 minutes beside the release run) | 182aabf, de07a93 | run 042 |

## Known limits

What the sign-off runs and the project's own checks leave open, as measured:

- Sign-off's drc draws a sample of windows: 40 of the slice's 196 and 413 of the top's 2,065 (a
  second draw of as many passed at both levels in run 037). It does not judge markers in rules that
  stock blocks break too. Two thirds of the top's (run 034) lay on its own grid, one V7.M8.AUX.2
  marker for each V7 cut under the 2 um M8 straps (run 038); M7 now meets M8 at twice the minimum
  cut pitch, which took the top's unjudged markers from 350,702 to 208,368 in the release run. The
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
- n_pwr_req falls at once when rst_n falls, while the slices are isolated only at the 4th clk edge
  after it; the regulator must keep VDD_RING up that long (Integration notes, Supplies and UPF).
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

The whole sign-off of a clean checkout is

    make signoff

It builds both levels to GDS and runs sign-off's release run of the slice and then of the top on
that build, and beside them, on the same final netlists, the project's own scripts: scan shift
through every chain, the four-state run, BIST clean and with a stuck bit, the slices-off simulation
with the always-on flops, the bad cases of the simulations, both equivalence proofs, the floorplan
and UPF checks, and after the sign-off runs flat timing, the targets that sign-off does not measure
(`make measure-slice measure-top`) and the hand-off timing against sign-off's figures. Threads are
pinned in the Makefile (flow 6; sign-off 10 for the slice and 11 for the top, with the own scripts
on 4 beside them). Each step prints one line with PASS or FAIL and its seconds, kept in
`build/signoff.summary`, and the command fails if any step fails or can't run; `make -n signoff`
lists the steps. On this machine it took 143 minutes (run 041). `make signoff-slice signoff-top
RECORD=1` writes a whole run's figures to `runs/signoff.csv`, since a release run only compares with
them.

`make handoff`, after `make signoff`, collects the hand-off views of both levels in
`build/handoff` with `MANIFEST.txt` (see `doc/handoff.rst`).

Other targets: `make final-rcm_slice views-slice final-rcm_top` builds both levels to GDS,
`make sims` the project's own simulations on the RTL, `make model` the protocol models, `make
bench` the testbench and `make images` the pictures. `build/` is the build folder.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst`, the testbench in `doc/verification.rst`, the project's
own simulations in `doc/verification_own.rst`, integration notes in `doc/integration.rst` and the
hand-off views in `doc/handoff.rst`. `runs/` keeps the table of runs (`runs/runs.csv`) and a short
record of each run that decided something.
