Own simulations on the final netlists
=====================================

The four simulations of our own ran on the final netlists of the release build at commit
3100fd1, a clean checkout built to GDS at both levels (``build/rcm_slice/out/rcm_slice.v`` and
``build/rcm_top/out/rcm_top.v``, the top with the slices as instances of rcm_slice). They ran one
after the other, each with two simulator threads, while sign-off of both levels ran on the same
machine. Every one of them passed.

.. list-table::
   :header-rows: 1

   * - simulation
     - level
     - netlist
     - result
     - run time
   * - scan shift, 4 chains
     - rcm_slice
     - final slice
     - 4 passed, 0 failed, every chain 2,505 flops and inverting
     - 2 s
   * - scan shift, 38 chains
     - rcm_top
     - final top and final slice
     - 39 passed, 0 failed, 32 slice chains of 2,505 flops, 6 top chains of 1,779 and 1,780
     - 6 s
   * - BIST, clean SRAMs
     - rcm_top
     - final top and final slice
     - 3 passed, 0 failed, BIST_STATUS 0x00000001 after about 2,592 cycles
     - 15 s with the next row
   * - BIST, stuck bit
     - rcm_top
     - final top and final slice
     - 3 passed, 0 failed, BIST_STATUS 0x00040003 as expected
     -
   * - four-state reset
     - rcm_top
     - final top and final slice
     - 7 passed, 0 failed, no control output unknown after either reset
     - 5 s
   * - slices-off, bench
     - rcm_top
     - final top, final slice in the stand-in
     - 25 passed, 0 failed
     - 24 min 46 s with the next row
   * - slices-off, always-on flops
     - rcm_top
     - final top
     - 10,679 flop cells, none unknown after reset
     -

The shift ran the longest chain plus 64 cycles, so each slice chain compared 64 bits and each top
chain about 790. The kit's scan flops have inverted outputs, so a chain inverts when it holds an
odd number of them. The four slice chains and top chain 32 invert, the other top chains do not.

The slices-off run found the sequencer in every state, with context reads in each of them (11,
3, 8, 1, 1, 1 and 18 reads in states 0 to 6, none wrong), DRAIN ending 29 cycles after its last
return under back-to-back context reads, and traffic resuming after power-up (a fetch 12 cycles
after the doorbell and its work item 22 cycles after the return). The state came from
``{~offsim_tb.dut.\u_power_seq.state[2]$_DFF_P_ .QN, ...}`` with bits 1 and 0 alike.

Set-up
------

The chain reports that stitching writes were not in the format that the scan shift run read.
They give each chain's ports, flops and lockup latches, one line each::

   chain 0 scan_in[32] scan_out[32] flops 1779 lockups 0 first u_host_if.u_fetch_port.spare_data\[64\]$_DFF_P_ last ...

and the run looked for ``chain N length L`` in ``build/LEVEL/out``. The script that turns the
reports into lengths now reads this format from the flow's reports folder, at either level, and
takes the port as the chain's number. On the committed test chains of the old format it stops
at the first line as unparsed, and a slice run with chain 2 given as 2,504 flops failed that
chain alone (35 of 65 bits wrong). No bench needed a change.

The bad cases of ``tools/run_sims.sh cases``, which use the RTL and the committed test chains,
ran again in the same checkout after the change (1 min 2 s). Each of the seven did as expected,
the six bad ones failing and the good chains passing.
