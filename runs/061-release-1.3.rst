Release 1.3: make signoff on a clean clone
==========================================

``make signoff`` on a fresh clone of commit a300d44 in a new folder, with an empty build folder,
started at 09:43, then ``make handoff-a0 handoff-a1``. It signs off the current release of each
grade, release 1.3 of the 1.2 GHz grade and release 1.2 of the 1.4 GHz grade, in two lanes side by
side after release 1.0's levels and release 1.1's ECO top, with the Makefile's thread counts (flow 6,
sign-off 4 a run when lanes run side by side, own scripts on one thread each).

Result: 38 of 39 steps passed and one failed, so ``make signoff`` exited 2 after 145 minutes
(8,714 s). The failed step is ``check-handoff-sta-a1``, the hand-off timing of A1's top: read
alone, A1's hand-off constraints give setup +32.2 ps at SS in func and in mbist where sign-off gives
+34.4 ps (scan_in[15] to slice 3's scan_in[3]), 2.2 ps apart against the check's 2 ps; its other
19 sessions came within 2 ps. The same check had failed the same way on the recorded build, where it
was not read before this run. The cause was not traced; a likely one is that the hand-off SDC places each
port budget against one register for all three corners, where sign-off picks one a corner (README,
Known limits). A0's check, on the same path (sign-off
+32.7 ps), passed all 21 sessions. It stays a listed miss.

Sign-off's release runs, each with its record check comparing every figure with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rcm_slice_a0: 30 passed; not applicable: antenna, rebuilt, levels, faults   (1717 s)
   SIGNOFF PASS rcm_top_a0: 31 passed; not applicable: antenna, rebuilt, faults             (4860 s)
   SIGNOFF PASS rcm_top_a1: 31 passed; not applicable: antenna, rebuilt, faults             (4859 s)
   SIGNOFF PASS rcm_slice_1400: 30 passed; not applicable: antenna, rebuilt, levels, faults (1862 s)
   SIGNOFF PASS rcm_top_1400: 31 passed; not applicable: antenna, rebuilt, faults           (4907 s)

The builds came out byte for byte as the recorded ones: release 1.0's levels against run 041's
checksums (eco-start), and A0's and A1's top DEFs equal to those of runs 059 and 060 (compared with
``cmp``). Release 1.3's own steps:

.. code-block:: text

   build-a0        PASS  252 s   A0's slice and top with views and margins (273.1/244.1/142.4/589.4 ps)
   build-a1        PASS  104 s   A1's ECO (39 spares, 77 nets), reset report, XOR
   checks-a0       PASS  208 s   floorplan, footprint, spares and cases, check-upf, utilization, equivalence
   checks-a1       PASS   50 s   footprint, check-upf, equivalence and its bad case
   sims-a0         PASS  639 s   9 of 9
   sims-a1         PASS  582 s   6 of 6
   xor-cases       PASS    4 s
   flat-timing-a0  PASS  239 s   setup +34.6 ps at SS, hold +7.1 ps at FF
   flat-timing-a1  PASS  236 s   setup +34.6 ps at SS, hold +7.1 ps at FF
   measure-a0-top  PASS    6 s   channels 10.08 um, SLVT 10.5% top, 3.3% together, drop summed
   measure-a1-top  PASS    5 s     1.38% VDD, 2.41% VDD_RING, 2.37% VSS
   check-handoff-sta-a0  PASS  631 s   21 sessions within 2 ps of sign-off
   check-handoff-sta-a1  FAIL  317 s   func and mbist SS setup 32.2 ps against sign-off's 34.4 ps

``make handoff-a0 handoff-a1`` then wrote 31 files each to ``build/handoff_a0`` and
``build/handoff_a1`` with their manifests in 27 s, the pin orders and bumps equal to the committed
copies and each top GDS holding its rcm_slice layout.
