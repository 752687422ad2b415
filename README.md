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

**Status: not signed off.** Both levels have been synthesized, placed, routed and streamed to GDS
at full size, and a whole sign-off run of the slice has been made. The open items stand in
`signoff/pending` and `tb/pending` with their figures, and the table below gives the current
figures against the specification's targets.

## Targets

| target | specification | measured | commit | run |
|---|---|---|---|---|
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 32,874 (CACHE_ENTRIES 14) | b9c554c | runs 004, 013 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | 26,147 | 3a3ab23 | run 009 |
| core clock at SS, slice | 833 ps | setup +28.2 ps, hold +8.2 ps (sign-off slack, every mode and corner) | a6dd0b6 | run 013 (slice) |
| core clock at SS, top | 833 ps | routed, setup -1.1 ps (flow estimate) | c0d74e6 | run 012 |
| events to resident rings | 1000 per kcycle | 1000 | 7de61a0 | bench, hits |
| swaps | 500 per kcycle | 547 | 7de61a0 | bench, swaps |
| missing doorbell to fetch | 13 cycles | 10 | 7de61a0 | bench, latency |
| slice utilization | 63% | 63.1% placed, 64.9% routed | a6dd0b6 | run 012 |
| top channels | at most 12 um | 9.90 to 10.08 um | c0d74e6 | run 012 |
| SLVT share | at most 32% of cells | 1.9% slice, 12.3% top, 3.3% together | c0d74e6 | run 012 |
| clock insertion | 650 ps, 760 through the divider | slice tree 191 to 216 ps; flat not yet measured | a6dd0b6 | run 006 |
| static IR drop at 1.25 x workload | 3% summed over the levels | not yet measured | | |
| slices-off netlist simulation | passes on the final netlist | RTL: 24 of 25 checks pass; netlist not yet run | 4e031c8 | doc/verification_own.rst |

## Using the repository

Needed tools: the machine's `signoff` command (the project's sign-off), the synthesis, router,
simulator and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7
platform, Verilator, and Python 3 with pytest. The test command, which CI runs, is

    make ci

Other targets: `make final-rcm_slice views-slice final-rcm_top` builds both levels to GDS,
`make handoff` collects the hand-off views, `make signoff` runs the whole sign-off of both levels,
`make sims` the project's own simulations, `make model` the protocol models and `make bench` the
testbench. `build/` is the build folder.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst`, integration notes in `doc/integration.rst` and the hand-off
views in `doc/handoff.rst`. `runs/` keeps the table of runs (`runs/runs.csv`) and a short record of
each run that decided something.
