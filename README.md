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

**Status.** Both levels are signed off on a clean build of commit 8175704: the slice's whole
sign-off run ends in SIGNOFF PASS (run 029), and so does the top's (run 034, with its drc on 413
windows of the die, its mutants, levels and goals). The figures of both runs stand in
`runs/signoff.csv`. `signoff/pending`, where a known miss would stand with its figure and reason,
is empty: the last row, the slice's own equivalence proof, passes since run 035.

The picture above is the placed top of that build, and below it is the routed top, both drawn by
OpenROAD from the build's DEFs by `make images` (`flow/scripts/top_image.tcl`, shrunk by
`scripts/shrink_image.py`); the slices appear as their abstracts, and the supply grid is left out.

![The routed top: the spine's signal wiring between the two rows of slices](runs/img/top_routed.png)

## Targets

| target | specification | measured | commit | run |
|---|---|---|---|---|
| slice cells after synthesis | 32,000 planned, 64,000 ceiling | 32,894 (CACHE_ENTRIES 14; sign-off counts 32,891) | a2fd76d, 8175704 | runs 004, 029 |
| top's own cells after synthesis | 30,000 planned, 60,000 ceiling | 26,691 (sign-off counts 26,683) | 658f74d, 8175704 | runs 009, 034 |
| core clock at SS, slice | 833 ps, every mode and corner | sign-off slack passes, 54 of 54 items (setup +29.6 ps, hold +8.1 ps) | 8175704 | run 029 |
| core clock at SS, top | 833 ps, every mode and corner | sign-off slack passes, 69 of 69 items (setup +43.3 ps, hold +6.9 ps) | 8175704 | run 034 |
| flat timing, top with eight slices | 833 ps, every mode and corner | met: setup +29.3 ps at SS, hold +7.3 ps at FF; port paths met too | 8175704 | run 030 |
| events to resident rings | 1000 per kcycle | 1000 | 8175704 | bench, hits (run 029) |
| swaps | 500 per kcycle | 547 | 8175704 | bench, swaps (run 029) |
| missing doorbell to fetch | 13 cycles | 10 | 8175704 | bench, latency (run 029) |
| slice utilization | 63% | 62.9% placed, 64.6% routed | 8175704 | run 029 |
| top channels | at most 12 um | 10.00 to 10.08 um | 8175704 | run 029's build |
| SLVT share | at most 32% of cells | 2.8% slice, 8.4% top, 3.5% together | 8175704 | run 029's build |
| clock insertion | 650 ps, 760 through the divider | 470.0 ps to clk registers, 449.7 ps to axi_clk registers (flat, SS) | 8175704 | run 030 |
| static IR drop at 1.25 x workload | 3% summed over the levels | slice 0.27% on VDD and VSS (its share 0.4%); top 1.47% VDD, 1.60% VDD_RING, 1.72% VSS (its share 2.0%); summed by hand and scaled, 1.84% VDD, 2.35% VDD_RING, 2.49% VSS | 8175704 | runs 029, 033, 034 |
| mutants caught | 85% | slice 30 of 30, top 28 of 30 (93.3%; control draw 18 of 20) | 8175704 | runs 029, 034 |
| slices-off netlist simulation | passes on the final netlist | 25 of 25 checks, none of 10,679 always-on flops unknown | 8175704 | run 031 |
| scan shift, BIST and four-state runs on the final netlists | pass | all pass | 8175704 | run 031 |
| whole sign-off | SIGNOFF PASS at both levels | slice: 28 passed; top: 29 passed | 8175704 | runs 029, 034 |
| CI (`make ci`) | passes, about 30 minutes | passes in 29 minutes, 17 steps, no listed miss | 2cd53b3 | run 036 |

## Known limits

What the sign-off runs and the project's own checks leave open, as measured:

- Sign-off's drc draws a sample of windows: 40 of the slice's 196 (run 029) and 413 of the top's
  2,065 (run 034); a second draw of as many passed at both levels (run 037). It does not judge markers in rules that stock blocks break too: 30,508 in ten
  rules at the slice and 350,702 in 15 at the top, where most lie in the via-to-metal rules.
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts
  no device.
- Four mutants survive at the top (two of each draw) and one in the slice's control draw. Each is
  argued unreachable at the ports, or visible only where the interface defines nothing, in the
  Testbench document (section Mutants); a scratch count backs the two of the top's control draw.
  The kill of the top's mutant 10 rests on the bench's fixed random sequence.
- The slice's own equivalence proof lets one unknown of the RTL stand for any value: the 13-entry
  release queue's read past its end, which the pointers never reach (run 035). Its pass line says
  so, and any other unknown refuses the job.
- The drop is static. The levels' drops are summed by hand, not in one analysis. Sign-off's power
  is at TT on the workload, without glitch power, with the SRAMs' power taken from the
  specification's figures and paths through the SRAMs timed by typical views only.
- Flat timing's port figures depend on how a flat session weights the mean clock arrival: the
  48a9681 build missed them by 3.9 ps (hold) and 11.1 ps (setup), the signed-off build met them.
  Sign-off judges the ports at the top alone.
- The bench starts BIST once with scan_mode high, which the plan's clocking paragraph implies and
  the interface does not list; it never sees BIST report a failing slice, which the project's own
  BIST simulation does.

## Using the repository

Needed tools: the machine's `signoff` command (the project's sign-off, which alone says whether
the design is signed off), the synthesis, router, simulator and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, and Python 3 with
pytest. The test command, which CI runs, is

    make ci

Other targets: `make final-rcm_slice views-slice final-rcm_top` builds both levels to GDS,
`make handoff` collects the hand-off views, `make signoff` runs the whole sign-off of both levels,
`make sims` the project's own simulations, `make measure-slice measure-top flat-timing` the targets
that sign-off does not measure, `make model` the protocol models, `make bench` the testbench and
`make images` the pictures of the top.
`build/` is the build folder.

## Documents

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst`, the testbench in `doc/verification.rst`, the project's
own simulations in `doc/verification_own.rst`, integration notes in `doc/integration.rst` and the
hand-off views in `doc/handoff.rst`. `runs/` keeps the table of runs (`runs/runs.csv`) and a short
record of each run that decided something.
