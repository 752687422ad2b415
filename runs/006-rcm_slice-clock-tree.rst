Slice clock tree
================

The tree of the slice's one clock reaches 10,071 sinks: the scan flops, 24 clock gates and
three SRAMs. The plan leaves the slice about 250 ps of the 650 ps insertion cap, since the
trunk to the far column takes the rest. Three trees were built on the same placement
(commit 41fa590), each with the wires priced as M5, on which the tree is routed, in place of
the platform's clock estimate (51 ohm/um against M5's 19), and with skew bounded to 25 ps so
that the port registers stay near the mean arrival that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - buffers
     - insertion (ps)
     - skew (ps)
     - levels
     - clock buffers
   * - the library's choice
     - 305 to 322
     - 17.5
     - 7
     - 532
   * - LVT, BUFx8 to BUFx24
     - 224 to 250
     - 25.8
     - 6
     - 546
   * - SLVT, BUFx4 to BUFx24
     - 193 to 213
     - 20.0
     - 6
     - 509

The SLVT tree was kept: it leaves about 40 ps of the slice's share, and its 509 buffers add
1.4% to the SLVT count, which stays far under the 32% limit (2.5% of the cells after the
tree). The constraints were then read again with the tree built, so that the port budgets
count from the registers' mean arrival, and setup and hold were repaired at both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
   * - placed (run 005)
     - +41.8
     - 0
     - +5.2
     - 62.6%
   * - tree built and repaired (run 006)
     - +23.7
     - 0
     - +10.0
     - 64%

The worst path after the tree starts at the input ``work0_ready``, which passes five gates
(one AND2 with a fanout of 62) before the work output register, so that input does not go
straight into a flop as the slice's port rule asks; this was passed to the RTL. The worst
paths between registers run from ``u_event_update.live`` through three full-adder carries
into the fetch queue (17 cells, +28 ps) and from the cache tags into the return queue
(16 cells, +34 ps). The SRAMs' clock pins arrive between 128 and 206 ps, against 193 to
213 ps at the registers, and hold into them is met by 17 ps. These figures rest on
placement estimates of the wires and the SRAMs' typical views derated by 10%.
