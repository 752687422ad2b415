Routed slice proved equal to its RTL
====================================

The routed slice of run 008 (``build/rcm_slice/out/rcm_slice.v``, 37,940 cells with 10,068 scan
flops in four stitched chains and three SRAMs) was proved equal to the slice RTL with
``make equiv-rcm_slice`` at commit f2accc9, on 4 threads. The reference is the RTL as the flow
reads it, with the SRAMs compared at their pins. Scan enable is held at 0, and the scan outputs are
taken off both designs because the RTL ties them to 0.

The first proof passed in 33 s with a peak of 0.6 GB. Both designs have 229 inputs and 10,104
register bits, and all 1,261 compare points, 484 of them outputs, were shown equal. The pass rests
on what the job lets off, which the tool's pass line names: scan enable held at 0, registers matched
by behaviour rather than one to one, any power-up state of the netlist taken as one of the RTL's,
and the SRAMs compared at their pins. The control rule was on, but the tool gives it as a
best-effort guard, not a clock-crossing check.

In the project's words, the pass line said: equal (exit 0), with the proof's certificate checked,
the registers free rather than paired one to one, scan_en held at 0, and the three SRAMs compared
at their pins alone.

The wall budget decides whether the search finishes. At 600 s the same job ended with no answer,
so it failed. The tool's diagnosis then named the reset (``rst=1``), but no reset is needed at a
larger budget.

.. list-table::
   :header-rows: 1

   * - budget_wall_s
     - exit
     - wall time
   * - 600
     - 2, no answer
     - 532 s
   * - 900
     - none, stopped by hand
     - over 90 s
   * - 1,200
     - 0
     - 34 s
   * - 1,800
     - 0, three runs
     - 32 to 33 s

At 600 s the line said: undecided (exit 2), the search for a relation between the registers
having used up its share of the budget at 530 s with none found.

The budget is 1,800 s at both levels. For the bad case, ``make equiv-bad-rcm_slice`` drove
``ev_ready`` through an added inverter in the netlist's copy. The tool found the difference on
that output and exited 1 after 12 s, as the case expects.

Not covered: the scan path itself (scan enable 1), which the scan shift simulation covers, and
clock-domain crossings, which the slice does not have. In CI the flow stops at routing, which
writes no netlist, so there the job proves the synthesized netlist until a routed netlist is
written before the final stage.
