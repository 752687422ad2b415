The 1.4 GHz grade: first builds and the levers that closed 714 ps
==================================================================

Both levels of the grade were built from release 1.1's RTL (the patched copy) at 714 ps with the
1.2 GHz grade's floorplan, pin, macro, grid and placement scripts, on commits 285b7c5 to 1c2e5d4
(flow 8 threads). A build of either level to its final layout takes 1 to 3.5 minutes here, so each
lever was judged on the routed layout and, where the flow's figure was near zero, by sign-off's
``--only slack`` (and ``--only power,ir``) into folders of their own.

Slice
-----

The first build closed. Synthesis at 714 ps gave 34,445 cells (1.2 GHz: 32,894), 4.7% more, with
more LVT and SLVT; after placement and repair setup was +34.5 ps (worst path u_prefetch.stale to
u_event_queue.u_return.head_data), 63% utilization, 7.8% SLVT. Routed: +7.6 ps setup and +9.7 ps
hold in the flow's report, 65% utilization, 39,808 cells (LVT 4,986, SLVT 3,713, RVT 31,109, 9.3%
SLVT). Sign-off's slack check: setup +10.1 ps (an input port path, ev_data[31] to the event queue),
hold +9.4 ps; frozen 4 of 4. Threshold swaps by synthesis and repair were enough: the faster adder
structure, the sizing of the high-fanout selects and the useful skew on the cache entries that the
plan lists were not needed and were not tried. The slice was not changed after this build, and its
whole sign-off is run 050.

Top
---

.. csv-table::
   :header: attempt, change, flow setup / hold (ps), cells, SLVT, sign-off

   A, the 1.2 GHz grade's settings, -33.0 / +7.8, "48,026", 14.6%, -
   B, the router's repair settings on the flow's command line, -33.0 / +7.8, "48,026", 14.6%, "- (not read: a failed lever)"
   C, "repair trades area for period, closes the ends in reach, high effort (floorplan hook, stored in the database)", -3.6 / +9.3, "48,494", 18.1%, "slack: setup -117.5 ps, scan_in[37] to a chain's first flop (5 ends); hold +9.1 ps"
   D, + scan_in ports timed at speed to the chains' first flops, -27.3 / +4.3, "48,797", 16.8%, -
   E, + repair aims 15 ps past the period, -1.1 / -2.3, "47,856", 26.0%, "slack: -13.3 ps rst_n to scan_out[28] (5 ends), -1.6 ps, hold -4.5 ps at an input (FF)"
   F, + 25 ps setup and 15 ps hold margins, -1.2 / +7.5, "50,348", 25.7%, "slack: -0.7 ps slice 4's fetch_valid to a fetch merge clock gate; output hold -4.0 ps, n_axi_bresp[1] against n_axi_clk"
   G, "+ 10 ps more hold on the AXI outputs, threshold-swap ECO after detailed routing", +1.7 / +7.9, "49,995", 24.7%, "slack: -2.2 ps, the same clock gate, whose path is all SLVT already; hold passes"
   H, "ECO moved to its own session on the final database, clock gates swapped too (3 clock gates, 4 cells)", +2.4 / +7.9, "49,995", 24.7%, "slack PASS 69 of 69 (+7.4 / +7.7 ps); ir FAIL: VDD 2.23%, VSS 2.68%"
   I, + one M4 pair along each edge of the spine, +1.6 / +5.0, "49,715", 20.3%, "slack PASS 69 of 69 (+2.1 / +5.8 ps); ir PASS (VDD 1.60%, VDD_RING 1.95%, VSS 1.92%)"

What each step found:

- A: after placement the top was 164 ps short. rst_n ran as one chain of repeaters through clamp
  0 to clamp 7 (521 ps to scan_out[28] against 357), and the paths from rst_n through the clamps to
  u_ctx_access took 822 ps against 686. After the tree the repair stopped early: it began at
  -839 ps at a clock gate's enable and took the target to be out of reach. After its repair, rst_n
  reached the farthest pass net in 176 ps.
- B: the router read no settings from the flow's command line; the layout was identical.
- C: the same settings set in the database after the floorplan (``tools/router_top_1400_floorplan.tcl``)
  closed all but 4 ps. Sign-off then timed scan_in[37] to its chain's first flop at speed (the
  port's budget of half the period), which the flow had timed over 12 cycles: 117.5 ps short, over
  a row of weak repeaters along the spine.
- D, E, F: with the scan_in ports timed at speed, the misses left were the paths from slice 4's
  fetch_valid to the clock gates of spine stop 3's fetch merge, rst_n to scan_out (sign-off read
  12 ps more than the flow), and hold of the AXI outputs against the forwarded n_axi_clk, which the
  flow reads with both corners in one session and sign-off one corner at a time (11 ps apart).
- G, H: an ECO after detailed routing read its timing before metal fill, and found the clock-gate
  path 20 ps better than the final report; the ECO stage now runs on the final database in a
  session of its own, as sign-off reads it (the functional mode, setup at SS, hold at FF, each
  corner's extracted wires), and swaps thresholds only, the clock gate at the end of a path too
  (``flow/scripts/1400/top_final_eco.tcl``). It changed 3 clock gates (R to L or SL) and 4 cells.
- H, I: at 1.17 times the power the static drop failed on VDD (2.23%) and VSS (2.68%) at the west
  end of the spine's bottom rows (VSS 18.7 mV at input405, (1.35, 149.58)). The drop fell from
  18.7 mV at y 144 to 152 um to 1.8 mV at y 180: the rows below the spine's lowest M4 pair (at
  154.6 um) fed their current over the narrow M3 straps. One more M4 VDD/VSS pair 1.5 um inside
  each edge of the spine (``flow/scripts/1400/top_grid.tcl``, same bumps) took VDD to 1.60% and VSS
  to 1.92%; VDD_RING stayed at 1.95%.

The last build (I) was placed and routed again from its floorplan, so its ECO changed 211 cells
(before it: -0.5 ps in the ECO's session, after: +6.6 ps). Its rst_n figures (``make
reset-timing-1400``, final layout, SS): rst_n reaches the farthest pass net in 194.7 ps (plan: about
180), the registers behind the clamps with +74.2 ps of the one-period bound, scan_out with +39.5 ps,
and the slices' scan outputs reach scan_out through their clamps with +1.5 ps (plan: about -15 ps
before closure), so no setup bound of their own was needed. On the placed layout the same paths
were -137.3 ps (rst_n to scan_out) and +3.1 ps (scan outputs). The whole sign-off of this build is
run 051.

.. image:: img/top_1400_routed.png

The grade's routed top (``make images-1400``), drawn as release 1.0's.
