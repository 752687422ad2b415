# Muntinlupa-RCM

Muntinlupa-RCM is the ring context manager of a USB4 host router, in ASAP7 at 1.2 GHz. It keeps
the 256-bit contexts of 512 transmit and 512 receive rings, turns doorbells, completions and
descriptor returns into descriptor fetches and work for two DMA engines, and holds the registers,
memory BIST control and power sequencer. Eight identical slices (`rcm_slice`, 64 rings of each
direction, three SRAMs each) are hardened once and placed eight times on the switched supply
VDD_RING, under an always-on top (`rcm_top`) on VDD.

![The top level after placement: eight slices in two rows around the spine](runs/img/top_placed.png)

**RTL freeze** is declared at commits a2fd76d (slice) and 658f74d (top), with a die of
583.52 x 346.76 um and slices of 133.38 x 133.38 um (see the plan's status line).

**Status: not signed off.** Both levels are synthesized, placed, routed and streamed to GDS at
full size, and a whole sign-off run of each level has been made on a clean build of the frozen
RTL (run 025). No level has reached SIGNOFF PASS yet. Every open item stands in
`signoff/pending` with its figure and reason.

## Targets

| target | specification | measured | commit | run |
|---|---|---|---|---|
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 32,894 (CACHE_ENTRIES 14) | a2fd76d | runs 004, 025 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | 26,691 | 658f74d | runs 009, 025 |
| core clock at SS, slice | 833 ps, every mode and corner | sign-off slack passes, 54 of 54 items | 3100fd1 | run 025 |
| flat timing, top with eight slices | 833 ps, every mode and corner | setup +16.4 ps; hold 1.8 ps short at FF inside the slices | 3100fd1 | run 025 |
| core clock at SS, top | 833 ps, every mode and corner | sign-off slack passes, 69 of 69 items | 3100fd1 | run 025 |
| events to resident rings | 1000 per kcycle | 1000 | 3100fd1 | bench, hits (run 025) |
| swaps | 500 per kcycle | 547 | 3100fd1 | bench, swaps (run 025) |
| missing doorbell to fetch | 13 cycles | 10 | 3100fd1 | bench, latency (run 025) |
| slice utilization | 63% | 62.8% placed, 65.0% routed | 3100fd1 | run 025 |
| top channels | at most 12 um | 9.90 to 10.08 um | 3100fd1 | run 025 |
| SLVT share | at most 32% of cells | 3.1% slice, 8.9% top, 3.8% together | 3100fd1 | run 025 |
| clock insertion | 650 ps, 760 through the divider | 471 ps to clk registers, 447 ps to axi_clk registers (flat, SS) | 3100fd1 | run 025 |
| static IR drop at 1.25 x workload | 3% summed over the levels | slice 0.41% VDD, 0.53% VSS (its share 0.4%: missed); top 1.57% VDD, 1.60% VDD_RING, 1.74% VSS (share 2.0%); summed by hand and scaled, 2.5% VDD_RING and 2.8% VSS | 3100fd1, 1b33ff6 | runs 024, 025 |
| slices-off netlist simulation | passes on the final netlist | 25 of 25 checks, no always-on flop unknown | 3100fd1 | run 021 |
| scan shift, BIST and four-state runs on the final netlists | pass | all pass | 3100fd1 | run 021 |

## Using the repository

Needed tools: the machine's `signoff` command (the project's sign-off, which alone says whether
the design is signed off), the synthesis, router, simulator and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, and Python 3 with
pytest. The test command, which CI runs, is

    make ci

Other targets: `make final-rcm_slice views-slice final-rcm_top` builds both levels to GDS,
`make handoff` collects the hand-off views, `make signoff` runs the whole sign-off of both levels,
`make sims` the project's own simulations, `make measure-slice measure-top flat-timing` the targets
that sign-off does not measure, `make model` the protocol models and `make bench` the testbench.
`build/` is the build folder.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst`, the testbench in `doc/verification.rst`, the project's
own simulations in `doc/verification_own.rst`, integration notes in `doc/integration.rst` and the
hand-off views in `doc/handoff.rst`. `runs/` keeps the table of runs (`runs/runs.csv`) and a short
record of each run that decided something.
