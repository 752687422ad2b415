Release 1.3, revision A1: the metal-only reset fix on A0's routed top
=====================================================================

``make final-rcm_top_a1 reset-timing-a1 xor-a1`` on A0's final top of run 056 (build 4), commit
0610532 with the constraint text of 3a6e05b (the same layout); the ECO's report is
build/rcm_top_a1/reports/eco.txt. The ECO stage takes about 10 s, its routing of the touched nets
2 s, with no router violation; the flow's extraction, netlist and GDS about 3 minutes.

Spares used
-----------

39 spare cells of 17 groups, and the tie-high beside revision bit 0; no cell added, removed, moved
or resized. 78 nets routed again.

.. csv-table::
   :header: purpose, spares (group at um)

   "core reset: first stage, second stage, reset register (SLVT, side by side)", "spare_0_asr0, asr1, asr2 (group 0 at 245.1, 165.4)"
   "release_n, NOT scan_mode, reset mux (AO22), reset_next mux (NOR2, AO21)", "spare_0_inv0, inv1, ao22, nor0, ao21"
   "release_n along the spine: two head buffers and a repeater", "spare_9_buf0, spare_9_buf1, spare_21_buf1"
   "the clock divider's and the forwarding gate's enables", "spare_22_and, spare_1_and"
   "copy of the reset register for the west handshakes, its inverter", "spare_15_asr0, spare_15_inv0 (group 15 at 17.1, 188.1)"
   "w_db_ready, w_ret_ready, w_fetch_valid", "spare_15_and, spare_14_and, spare_15_ao21"
   "second stage to the west copy: a head buffer and four repeaters", "spare_0_buf0, spare_0_buf1, spare_21_buf0, spare_7_buf0, spare_4_buf0"
   "copy of the reset register for the east handshakes, its inverter", "spare_38_asr0, spare_38_inv0 (group 38 at 545.0, 188.1)"
   "e_cpl0_ready, e_cpl1_ready, e_work0_valid, e_work1_valid", "spare_39_and, spare_13_and, spare_37_and, spare_40_and"
   "rst_n and the second stage to the east copy: five repeaters each", "spare_8, 26, 30, 34, 5: buf0 and buf1"

The raw rst_n's loads that moved to release_n: the pass gate of each of the eight clamps
(u_clampN/_0004_, pin A2) and n_pwr_req's gate (_34374_, pin A1).

Timing groups
-------------

Worst slack of each group over func, func_off and mbist (the groups through the clamps in func and
mbist; func_off holds iso_n at 0), setup at SS and FF, hold at FF; every group found a path:

.. csv-table::
   :header: group, setup SS (ps), setup FF (ps), hold FF (ps)

   rst_n to registers through reset's tree (one period), +124.9, +401.0, -
   rst_n to registers through reset_next (one period), +166.0, +414.5, -
   rst_n to n_pwr_req (one period), +179.6, +432.0, -
   rst_n to the stream handshakes (one period at the pin), +162.1, +437.7, -
   rst_n to the clock gates' enables (one period), +349.0, +530.1, -
   rst_n through the clamps to registers (two periods), +652.1, "+1,044.3", -
   rst_n through the clamps to scan_out (one and a half periods), +206.8, +413.1, -
   reset register through reset's tree, +200.9, +458.5, +73.6
   second stage through reset_next, +233.5, +479.4, +86.8
   reset register (or its copy) to the stream handshakes, +196.7, +293.7, +38.2
   reset register to the clock gates' enables, +521.2, +656.2, +85.5

rst_n reaches the three flops' asynchronous pins in 130.7, 130.8 and 130.7 ps at SS (99.3 to
99.4 ps at FF), the west copy in 49.9 ps and the east copy in 473.1 ps.

How the ECO got there, each attempt on A0's layout of its time (run 056):

- On build 1, one inverter drove release_n to every load (52.5 fF, 241 ps slew): rst_n to reset's
  tree -80.9 ps, the handshakes -315.3 ps from the reset register. Two head buffers then took
  release_n to each side.
- The west handshakes were still 178 ps short from the reset register through six spare buffers;
  each side's handshakes now take their release from a copy of the reset register beside them.
- The copies' long D and rst_n wires slowed the second stage (-484.9 ps on reset_next) and broke the
  slew limit (0.755 ns at a copy's D in sign-off's electrical check); they now run through repeater
  chains behind one head buffer.
- Sign-off read the reset register's clocked release through the clamps to slice 0's fetch_ready
  104 ps short of one period; that change cannot move a clamp enable (iso_n is 0 then), and those
  paths now have two periods, like rst_n's.
- On build 3 rst_n took 297 ps to the flops, and A0 was revised (build 4).
- The first swap of revision bit 0 left the tie-low with no connection and the tie-high new in the
  netlist, which sign-off's frozen check counted as a cell removed and one added; each revision bit's
  opposite tie now has a net of its own, and the ECO swaps the two nets.

XOR of A0's and A1's GDS
------------------------

``make xor-a1`` (scripts/gds_xor.py, 47 s):

.. code-block:: text

   differs: V1 (21/0) 260 shapes 0.08424 um2
   differs: M2 (20/0) 294 shapes 5.63548 um2
   differs: V2 (25/0) 440 shapes 0.14256 um2
   differs: M3 (30/0) 293 shapes 6.66828 um2
   differs: V3 (35/0) 202 shapes 0.08726 um2
   differs: M4 (40/0) 160 shapes 16.60834 um2
   differs: V4 (45/0) 125 shapes 0.07200 um2
   differs: M5 (50/0) 111 shapes 8.14608 um2
   differs: V5 (55/0) 103 shapes 0.07910 um2
   differs: M6 (60/0) 68 shapes 30.66381 um2
   differs: V6 (65/0) 38 shapes 0.03891 um2
   differs: M7 (70/0) 19 shapes 3.10278 um2
   front-end and M1: identical
   gds xor: PASS (0 failures)

.. image:: img/top_a1_eco.png

A1's top (``make images-a``): the spares that the ECO connected in green, each net that it routed
again as straight lines from its driver to its other pins in cyan, the unused spare groups in red.

Release 1.3's A1 is the ECO on run 059's A0 top, with each handshake gated ahead of its port's own
buffer; its spares, timing groups, XOR and whole sign-off are in run 060.
