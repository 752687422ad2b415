Slice slack at sign-off, and the input hold margin
==================================================

The routed slice of run 008 went through sign-off's timing with extracted parasitics in its
three modes at SS, TT and FF. Routing, electrical, placement and clocks passed; slack passed
53 of 54 items. The one miss was hold in shift at FF, 1.4 ps on one input::

    fail hold/shift/FF: -0.001356 ns (at least 0), bist_sel to bist_select_rx$_DFF_P_/D

An input's budget counts from the early arrival at the register nearest the mean, here
107.5 ps, while ``bist_select_rx`` is clocked at 129.5 ps late, so the input has 22 ps of
skew against it besides the 8 ps of uncertainty. The flow had repaired it to +4 ps on its
own estimate, and extraction moved the reference register's arrival by a few ps. The hold
margin of 10 ps for every endpoint covers the registers' own paths, but not this shift of the
reference.

A margin of 20 ps for every endpoint was tried first: the final slice then had 41,774 cells
against 37,940 and 66.1% utilization, since nearly every scan input between adjacent flops
sits between 10 and 20 ps of hold slack and got a buffer. The flow's constraints now give the
inputs alone an early arrival of -10 ps, and the margin stays at 10 ps. The functional and
BIST modes also moved their case analysis from the bist_sel port to the outputs of the three
bist_select flops, since bist_sel is now registered next to its pin.

The slice was then rebuilt from its floorplan on the RTL of commit b9c554c (32,874 cells
after synthesis).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - cells
   * - placed
     - +34.9
     - 0
     - +5.3
     - 63.1%
     - 36,025
   * - tree built (insertion 191 to 216 ps)
     - +17.7
     - 0
     - +10.0
     - 64%
     - 37,489
   * - global route
     - +11.9
     - 0
     - +10.0
     - 65%
     - 38,476
   * - final, flow's extraction
     - +20.5
     - 0
     - +7.3
     - 64.9%
     - 38,476

Detailed routing ended with no violation. Sign-off's slack then passed all 54 items:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +28.2
     - +114.1
     - +157.5
     - +26.6
     - +17.0
     - +8.2
   * - shift
     - +3,695
     - +3,781
     - +3,824
     - +26.6
     - +17.0
     - +8.2
   * - mbist
     - +28.2
     - +114.1
     - +157.5
     - +26.6
     - +17.0
     - +8.2

All figures are in ps. The worst setup path still starts at ``work0_ready`` and passes five
gates to ``u_handoff.u_work0.out_data``; the worst hold path runs from the cache's static half
into the swap's write data. Paths through the SRAMs rest on their typical views derated by
10%, so they are estimates.
