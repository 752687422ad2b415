Routed top proved equal to its RTL
==================================

The top's first routed database (detailed route and fill, before the final stage) was written out
as a netlist in a scratch folder, since the final stage had not run and the flow writes no netlist
before it. ``make equiv-rcm_top`` proved it equal to the top RTL of commit b9c554c, with the eight
``rcm_slice`` instances kept as boxes and compared at their pins. The run used 4 threads and took
27 s with a peak of 0.6 GB. The top's clock-tree netlist of the run before it passed in 28 s, and
the synthesized netlist in 10 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - inputs, both designs
     - 428
   * - register bits, both designs
     - 10,512
   * - outputs compared
     - 530
   * - slice pins compared
     - 1,832
   * - logic instances in the netlist
     - 44,560, the eight slices included
   * - cells dropped from the netlist
     - 125,285 fill, decap and tap cells, none with a signal pin

The top has one clock input, ``clk``. The AXI clock and the forwarded ``n_axi_clk`` come from clock
gates on ``clk``, and the tool compares the 165 clock gates as cells, so the control rule could stay
on. The scan chains were stitched, with ``scan_en`` and ``scan_mode`` held at 0 and ``scan_out``
taken off both designs.

In the project's words, the pass line said: equal (exit 0), with the proof's certificate checked,
the registers free rather than paired one to one, scan_en and scan_mode held at 0, the eight
slices compared at their pins alone, no instance dropped from the RTL and 125,285 from the
netlist, and the control rule a best-effort guard that signs off no clock crossing.

For the bad case, ``make equiv-bad-rcm_top`` drove ``w_db_ready`` through an added inverter in the
netlist's copy. The tool reported the difference on that output and exited 1 after 16 s.

Not covered: the final stage's netlist (``build/rcm_top/out/rcm_top.v``), which did not exist yet
and which the target takes first once it does, the scan path itself (scan enable 1), and the
crossings between ``clk`` and the AXI clock, which the tool's pass does not sign off.
