Release 1.3, revision A1: the metal-only reset fix on A0's released top, and its whole sign-off
===============================================================================================

``make final-rcm_top_a1 reset-timing-a1 xor-a1 images-a THREADS=6`` on A0's top of run 059, at
commit a74a19c with the ECO change of f8bf1b7 (the same A0 layout). The ECO's report is
build/rcm_top_a1/reports/eco.txt; the ECO stage and the routing of the touched nets take under a
minute, the flow's extraction, netlist and GDS about 3 minutes. The ECO picks each spare by place
(the nearest group with one left), so on this A0 it took other groups than in run 057.

The first build of this A1 put each handshake's spare AND between the port's own buffer and the
port. Sign-off's electrical check then failed one item (``port_buffers``: the seven handshake ports
met logic with no buffer between, 24 of 25 items), the rest of that run having passed up to its
drc. The ECO now gates the buffer's input, so that the buffer keeps driving the port; the run
below is on that build.

Spares used
-----------

39 spare cells of 17 groups, and the tie-high beside revision bit 0; no cell added, removed, moved
or resized. 77 nets routed again, with no router violation.

.. csv-table::
   :header: purpose, spares (group)

   "core reset: first stage, second stage, reset register (SLVT, side by side)", "spare_0_asr0, asr1, asr2 (group 0 at 257.0, 163.8)"
   "release_n, NOT scan_mode, reset mux (AO22), reset_next mux (NOR2, AO21)", "spare_0_inv0, inv1, ao22, nor0, ao21"
   "release_n along the spine: two head buffers and a repeater", "spare_9_buf0, spare_9_buf1, spare_21_buf1"
   "the clock divider's and the forwarding gate's enables", "spare_24_and, spare_1_and"
   "copy of the reset register for the west handshakes, its inverter", "spare_4_asr0, spare_4_inv0 (group 4 at 30.5, 183.0)"
   "w_db_ready, w_ret_ready, w_fetch_valid, each ahead of its port buffer", "spare_16_and, spare_14_and, spare_47_and"
   "second stage to the copies: a head buffer; to the west copy four repeaters", "spare_0_buf0; spare_0_buf1, spare_21_buf0, spare_7_buf0, spare_16_buf0"
   "copy of the reset register for the east handshakes, its inverter", "spare_41_asr0, spare_41_inv0 (group 41 at 545.0, 188.1)"
   "e_cpl0_ready, e_cpl1_ready, e_work0_valid, e_work1_valid, each ahead of its port buffer", "spare_40_and, spare_41_and, spare_5_and, spare_41_ao21"
   "rst_n and the second stage to the east copy: five repeaters each", "spare_8, 27, 32, 36, 5: buf0 and buf1"

The raw rst_n's loads that moved to release_n: the pass gate of each of the eight clamps
(u_clampN/_0004_, pin A2) and n_pwr_req's gate (_34374_, pin A1).

Timing groups
-------------

``make reset-timing-a1``: worst slack of each group over func, func_off and mbist (the groups
through the clamps in func and mbist; func_off holds iso_n at 0), setup at SS and FF, hold at FF;
every group found a path:

.. csv-table::
   :header: group, setup SS (ps), setup FF (ps), hold FF (ps)

   rst_n to registers through reset's tree (one period), +59.7, +355.9, -
   rst_n to registers through reset_next (one period), +132.5, +399.8, -
   rst_n to n_pwr_req (one period), +160.0, +405.8, -
   rst_n to the stream handshakes (one period at the pin), +121.9, +411.4, -
   rst_n to the clock gates' enables (one period), +413.1, +560.5, -
   rst_n through the clamps to registers (two periods), +602.7, "+1,009.1", -
   rst_n through the clamps to scan_out (one and a half periods), +179.1, +386.9, -
   reset register through reset's tree, +159.8, +446.3, +74.3
   second stage through reset_next, +195.5, +460.8, +65.6
   reset register (or its copy) to the stream handshakes, +168.5, +274.0, +53.2
   reset register to the clock gates' enables, +525.2, +654.6, +84.5

rst_n reaches the three flops' asynchronous pins in 148.5 ps at SS with a 99.6 ps slew (116.4 to
116.5 ps at FF), the west copy in 48.3 ps and the east copy in 475.0 ps.

XOR of A0's and A1's GDS
------------------------

``make xor-a1`` (scripts/gds_xor.py, 57 s):

.. code-block:: text

   differs: V1 (21/0) 302 shapes 0.09785 um2
   differs: M2 (20/0) 305 shapes 7.80165 um2
   differs: V2 (25/0) 432 shapes 0.13997 um2
   differs: M3 (30/0) 283 shapes 5.75514 um2
   differs: V3 (35/0) 200 shapes 0.08640 um2
   differs: M4 (40/0) 193 shapes 26.60880 um2
   differs: V4 (45/0) 197 shapes 0.11347 um2
   differs: M5 (50/0) 154 shapes 9.30473 um2
   differs: V5 (55/0) 115 shapes 0.08832 um2
   differs: M6 (60/0) 69 shapes 35.76371 um2
   differs: V6 (65/0) 24 shapes 0.02458 um2
   differs: M7 (70/0) 12 shapes 3.51872 um2
   front-end and M1: identical
   gds xor: PASS (0 failures)

Own checks
----------

``make checks-a1`` (footprint, check-upf with A1's UPF, equivalence with A1's RTL and its bad case
against A0's RTL) and ``make sims-a1`` (scan shift with the scan check: 10,679 scan flops in their
chains, 99 spare flops, 5 untested flops with 17 cells and 24 inputs; four-state with ID
0x52434DA1 and A0 held to A1's reset table as the bad case; BIST; A1's reset cases, 6 of 6 runs
passing on A1 and 3 of 3 cases failing on A0; slices-off in 547 s) passed on this build.

Whole sign-off
--------------

``signoff run signoff/rcm_top_a1.toml --record -j 6``, beside other runs, 68 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        81 of 81 items passed
   PASS  ir           3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 413 of the die's 2065 windows; --seed draws others
           note: 209793 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS rcm_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures written to ``runs/signoff.csv``: 30,284 cells after synthesis of A1's RTL, setup +31.8 ps
(func_off at SS, w_fetch_ready to the fetch port's clock gate), hold +7.5 ps, 328.6 mW at TT,
static drop 1.10% VDD, 1.65% VDD_RING, 1.62% VSS. The frozen check holds A0's routed top with
``base_layers`` kept: 0 changes; the goals hold cells added, removed, resized and moved at 0. The
crossings check finds rst_n as a reset crossing (7 crossings) and no entry of scheme other. The
exceptions check names the two-period exception from the reset register through the clamps as in
need of the project's proof; A1's reset cases on the final netlist hold every clamp output at 0
through the releasing edge. Three mutants survive: 26 of the main draw and 101 and 108 of the
control draw. A1's RTL differs from A0's, so its draw does too; its survivors lie on the lines of
three of A0's four (rcm_handoff.sv:80, rcm_event_update.sv:148 and rcm_scoreboard.sv:87), and no
survivor of A1's draw lies on the line of A0's survivor 6 (rcm_skid_buffer.sv:56).

.. image:: img/top_a1_eco.png

A1's top (``make images-a``): the spares that the ECO connected in green, each net that it routed
again as straight lines from its driver to its other pins in cyan, the unused spare groups in red.
