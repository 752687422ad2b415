Own simulations
===============

Muntinlupa-RCM switches its eight slices off while the top stays on, resets two clock domains
apart, tests its 24 SRAMs with a March BIST and shifts 38 scan chains at the top. The main
testbench runs in two states and cannot see unknown values, so four simulations of the project's own cover
what it leaves out. All four run in the four-state simulator, on the RTL and on the final
netlists. ``tools/run_sims.sh`` holds their command lines.

.. list-table::
   :header-rows: 1

   * - simulation
     - bench
     - what it shows
   * - slices-off
     - ``tests/offsim/offsim_tb.sv``
     - with every slice output unknown while VDD_RING is off, no top output and no always-on
       flop goes unknown, the closed ports take nothing, and power-up resumes traffic
   * - four-state reset
     - ``tests/fourstate/fourstate_tb.sv``
     - from an unknown start, n_pwr_req is low with no clock, and each control output is known
       from the clk edge that the reset table of Interface gives
   * - BIST
     - ``tests/bistsim/bistsim_tb.sv``
     - BIST started from BIST_CTRL finishes without a fail, and reports a stuck SRAM bit
   * - scan shift
     - ``tests/scansim/scansim_tb.sv``
     - a random pattern comes out of every chain after exactly the chain's length

Every bench prints one line per check and ends with ``N passed, N failed``. It exits non-zero on
any failure and on its own time-out.

Running
-------

``tools/run_sims.sh all`` runs the three RTL simulations, the scan shift at both levels and the
bad cases, with at most three threads. A single simulation runs as
``tools/run_sims.sh offsim rtl`` (or ``fourstate``, ``bistsim``, with ``rtl`` or ``netlist``), and
the scan shift as ``tools/run_sims.sh scansim rcm_slice`` or ``rcm_top``. Logs and signal dumps go
to ``build/sims``.

The netlist runs read these files, each of which a variable can replace.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - contents
   * - NETLIST_TOP
     - build/rcm_top/out/rcm_top.v
     - final top netlist, with rcm_slice as a black box
   * - NETLIST_SLICE
     - build/rcm_slice/out/rcm_slice.v
     - final slice netlist
   * - CHAINS_TOP, CHAINS_SLICE
     - build/LEVEL/flow/reports/asap7/LEVEL/base/scan_chains.txt
     - chain report of each level, as stitching writes it
   * - NETLIST_STATE
     - none
     - the sequencer state in the top netlist, as an expression (slices-off bench only)
   * - CELLS
     - the kit's Verilog cell models
     - models of the standard cells, copied for the LVT and SLVT names into build/sims/cells

The SRAM macros are simulated with the models in ``tb/models``. The sequencer state is read from
the flops that keep the RTL's names, whose outputs are inverted. For the synthesized top it was
``{~offsim_tb.dut.\u_power_seq.state[2]$_SDFF_PP1_ .QN, ...}`` with the bits 1 and 0 alike. In the
final top the same flops carry other suffixes, and the state is
``{~offsim_tb.dut.\u_power_seq.state[2]$_DFF_P_ .QN, ~offsim_tb.dut.\u_power_seq.state[1]$_DFF_P_ .QN,
~offsim_tb.dut.\u_power_seq.state[0]$_DFF_P_ .QN}``.

Slices-off
----------

Slice model
~~~~~~~~~~~

The bench models VDD_RING with a regulator that follows n_pwr_req after 30 cycles and drops
n_pwr_good together with the supply. While the supply is off, every output of every slice is
unknown. After it returns, the outputs stay unknown until the first clock edge at which the
slice's reset is high, because a slice that has just been powered holds random state until its
synchronous reset acts. Before rst_n rises the clamps themselves are undefined, so the slices
start unknown when it rises. Power loss also fills the three SRAMs of every slice with random
words, so that a ring whose context was not reloaded cannot give the expected fetches.

In the RTL the bench forces the outputs of ``u_slice0`` to ``u_slice7``. In the netlist the slice
is a black box, so the run renames the slice netlist to ``rcm_slice_core`` and wraps it in the
stand-in ``tests/offsim/rcm_slice_standin.sv``, which drives unknown outputs in the same cases.

The only unknown values in the run must come from the slices. The RTL therefore starts with every
register at zero and the netlist with every flop at a random value. The start from unknown state
is the four-state reset bench's subject.

Sequence
~~~~~~~~

1. Reset, power-up from reset, and a context load for nine rings (one transmit ring in every
   slice and one receive ring) and two rings with fetching disabled.
2. Traffic on the nine rings: 54 doorbells, each fetch returned by the host model and each work
   item completed by the engine model, with the fetch addresses and work items checked.
3. Four more doorbells, whose returns the host holds back, then power-down with CONTROL bit 1 at
   0. From then until event enable is set again, a doorbell and a completion are offered in every
   cycle, returns for the disabled rings in every cycle outside DRAIN, and context reads back to
   back.
4. The held returns are released in DRAIN, and the sequencer goes to SLEEP.
5. A wake request (CONTROL bit 1 at 1) while n_pwr_good is still high, which the regulator keeps
   high for 300 cycles.
6. Slices off, then power-up. One ring's context is reloaded, event enable is set, a doorbell
   must give its fetch and the return its work item.
7. Further power cycles, each with a context read placed a cycle later after power-good rises,
   until reads have been taken in CLOCK and in RELEASE.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - outputs_known
     - no top output is unknown in any cycle after reset
   * - always-on flops
     - no flop of the top is unknown in any cycle after reset (see below)
   * - traffic_before_power_down
     - all 54 fetches and work items arrive, with the right addresses, slots and descriptors
   * - drain_holds_for_returns, drain_waited_for_returns
     - DRAIN lasts while returns are held, ends after they arrive, and n_pwr_req then falls
   * - drain_ends_under_context_accesses
     - DRAIN ends within 2,000 cycles although context reads arrive back to back
   * - event_enable_cleared
     - CONTROL bit 0 reads 0 after the power-down
   * - no_doorbell_while_closed, no_completion_in_drain
     - w_db takes no doorbell from six cycles after the CONTROL write until event enable is set
       again, and e_cpl0 and e_cpl1 take nothing in DRAIN
   * - wake_waits_for_power_good_low
     - the sequencer stays in SLEEP with n_pwr_req low until n_pwr_good falls (review finding R6)
   * - four_phase_handshake
     - n_pwr_req never rises while n_pwr_good is still high from the previous cycle
   * - context_access_state_0 to _6
     - at least one context read is taken in each sequencer state, and each answers OKAY in ON
       and DRAIN and SLVERR elsewhere, with zeros in CTX_DATA0 to 7 (review finding R9)
   * - refusal_at_once
     - every SLVERR comes within 8 AXI cycles of the write
   * - reload_after_power_up, doorbell_gives_fetch, return_gives_work
     - traffic resumes after the reload and event enable
   * - axi_completes
     - no AXI access waits longer than its time-out

A read is attributed to the state at the AXI edge that takes the CTX_CMD write. When the state
changes between that edge and the response, either answer is accepted.

The flop check reads the signal dump after the run (``scripts/check_unknowns.py``). In the RTL
the flops and memories of the top are listed from the RTL by the synthesis front end
(``scripts/list_state_bits.py``), with the slice as a black box. In the netlist they are the flop
cells outside the slice stand-ins, found by their pins. Any of them that is unknown at any time
after reset fails.

Four-state reset
----------------

The bench starts rcm_top with every register and SRAM word unknown and both resets low. For the
first 20 ns the clock stands still. n_pwr_req must be 0 at 1 ps, at every 0.1 ns sample and at
every change until rst_n rises. The clock then starts with rst_n still low for 16 cycles. A
quarter period after each clk edge the bench samples the control outputs: w_db_ready,
w_fetch_valid, w_ret_ready, e_work0_valid, e_work1_valid, e_cpl0_ready, e_cpl1_ready,
n_axi_clk, n_axi_awready, n_axi_wready, n_axi_bvalid, n_axi_arready, n_axi_rvalid and
n_pwr_req. Each must be known and at its reset value from the edge in the reset table of
Interface, section Resets, on. The bench prints the edge from which each output was in fact
known, and it fails if that edge differs from the table.

The AXI outputs are not claimed while rst_n is low. They must be known and idle from the 5th clk
edge after rst_n rises, the first edge of axi_clk, and still be so at the first rising edge of
n_axi_clk. From then on no control output may be unknown in any sample. A data output counts only
while its valid is high, and scan_out only in scan mode, which this bench does not enter. The run
goes on through the power-up that follows reset, reads ID and STATUS, and then resets the AXI
domain alone with n_axi_aresetn in the middle of the run while the check goes on. Its regulator
follows n_pwr_req from power-on with a delay of 25 ns each way and needs no clock.

In the RTL the AXI outputs are already 0 from the 3rd clk edge in reset. Until the clock divider
is reset, its gate passes unknown pulses of axi_clk, and the simulator takes the step from 0 to
unknown as a rising edge. The netlist keeps them unknown until the first real axi_clk edge, as the
table says.

.. list-table::
   :header-rows: 1

   * - design
     - RTL
     - netlist
   * - commit e526bd7, n_pwr_req gated by rst_n
     - 12 passed, 0 failed
     - synthesized top: 12 passed, 0 failed
   * - build of 8175704
     - not run, the bad case fourstate_request_unmasked stands for it
     - final top: 9 passed, 3 failed, n_pwr_req unknown at 1 ps and known only from the 4th clk
       edge

The runs on e526bd7 were made in a clean export of that commit, the netlist run on its top
synthesized with three threads (30,644 cells) and the slice netlist of the 8175704 build. The
8175704 run used that build's final top and slice netlists. The values measured for the other
outputs agree with the table in every run.

Reset isolation (release 1.1)
-----------------------------

Release 1.1 closes the clamps from the rst_n port itself and lets clk stop in reset (Plan, section
Release 1.1). ``tests/fourstate_reset`` checks this in four states on a top netlist
(``tools/run_sims.sh reset``, with the netlist in NETLIST_TOP). Every flop starts unknown. The
slices are their real netlist inside a supply model (``rcm_slice_supply.sv``), whose outputs are
unknown while VDD_RING is off and after power returns until the slice has seen a clk edge in reset.
The regulator model drops VDD_RING one clk period after n_pwr_req falls, the least the interface
allows. ``reset_nets.py`` lists the 3,904 clamp outputs from the netlist, following each slice
output through buffers to its AND gate in its own clamp, and fails unless it finds 488 a slice.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - power_on_clamps_closed
     - from power-on, with rst_n low and clk still for 20 ns and then 16 edges in reset, every
       clamp output is 0, sampled every 0.1 ns and at each edge
   * - stopped_clamps_fall_without_clock
     - rst_n falls in traffic and clk stops at once: 1 ps later every clamp output is 0, and stays
       0 for 50 ns while the ring goes off
   * - stopped_release_after_edges, stopped_power_up, stopped_traffic
     - after eight rising edges with rst_n low and the release, the clamps stay closed while the
       slices are off, no control output (nor data while its valid is high) is unknown, and
       power-up and traffic resume
   * - phase0_nothing_survives to phase4_nothing_survives
     - rst_n falls in traffic at 0.02, 0.25, 0.5, 0.75 and 0.98 of a period, and every clamp output
       is forced unknown through the 3rd edge after it, standing for anything captured then. None
       of the 1,372 flops that the power-on reset defines is unknown from the 4th edge or at the
       release, the clamp outputs read 0 from the 3rd edge, and at least one known flop did
       capture an unknown, so the check is not empty

The simulation has no delays, so the phases move only where the fall lies within the cycle.
scan_out and data without a valid are left out of the unknown check, because registers without a
reset hold unknowns from power-on.

Three bad cases must each fail at their own check: the power-on check on the release 1.0 netlist
(``tests/cases/fourstate_reset_before_eco.f``), where the clamps wait for iso_n, a release after
two edges (``fourstate_reset_two_edges.f``), where a clamp opens while the slices are off, and
unknowns held through the 10th edge (``fourstate_reset_late_capture.f``), where 36 reset flops stay
unknown.

The ECO's bench checks every release of rst_n (``eco/reset_isolation/tb.patch``): one clk edge
after rst_n rises with scan_mode at 0, n_pwr_req must be 0. iso_n is set only in the sequencer
states that also hold the regulator request, so this shows that iso_n was cleared. The bench reads
the ports only, since sign-off's design check refuses a bench that reaches inside the design, and
the netlist keeps no iso_n net. The bench fault ``+test=resets +inject=short_reset`` releases rst_n
after two edges and is caught by this check.

=======================================  ============================================================
netlist                                  result
=======================================  ============================================================
ECO top, run 043 build                   22 of 22 passed; all three bad cases failed at their check.
                                         In the phase runs 1,689 to 1,784 known flops captured an
                                         unknown, and no reset-defined flop was unknown from edge 4
release 1.0 top (for comparison)         14 passed, 8 failed: the power-on check (all 3,904 clamp
                                         outputs unknown), the stopped-clock check (2,124 clamp
                                         outputs not 0) and all five phases
=======================================  ============================================================

The release run (run 047) runs the checks again on its own build, with the slices-off, four-state,
BIST and scan shift simulations on the ECO's netlist.

Release 1.3: revisions A0 and A1
--------------------------------

``flow/revision_sims.mk`` runs every simulation above on both revisions' final netlists, each in a
folder of its own under ``build/sims_a``: ``make sims-a0`` and ``make sims-a1`` run them each to its
end and list their times.

- **ID.** The four-state and slices-off benches expect the ID register value given by
  ``+expect_id``: 0x52434DA0 on A0 and 0x52434DA1 on A1 (0x52434D01 by default, so releases 1.1 and
  1.2 run as before). Bad case: A0's netlist told to expect A1's ID fails both.
- **Four-state.** A1's run takes A1's reset table (``+asynchronous_reset``: the stream handshakes
  and n_axi_clk at their reset values from power-on). Bad case: A0's netlist held to that table.
- **Reset.** On A0, release 1.1's reset checks and their bad cases. On A1, ``tools/run_sims.sh
  reset_a1`` runs release 1.1's checks, A1's three cases (clk stopped throughout with a release
  and no edge, a 200 ps pulse of rst_n in traffic, a release after one edge) and release 1.1's
  release after two edges and short reset, which are good cases on A1. In each A1 case the clamp
  outputs stay 0, n_pwr_req low, no stream handshake is offered or taken and n_axi_clk does not
  pulse from the first edge after rst_n falls until the release, and the design leaves reset with
  no unknown. A1's bad cases are its three cases on A0's netlist, each of which must fail at its
  own check.
- **Scan.** ``scripts/scan_coverage.py`` traces every chain of a final netlist in shift through
  the gates that scan_mode holds open, holds it to the chain report, and lists every other
  sequential cell: spare flops with open outputs as spares; on A1 the three synchronizer flops and
  the two copies of the reset register that A1's ECO report names, with the logic and inputs that
  only they drive, as untested with the reason (scan_mode selects A0's synchronizer); clock gates,
  memories and blocks. Any other cell fails. Bad cases: a plain flop outside the chains, a chain
  longer in its report than in the netlist, and a connected spare flop that no ECO report names.
- **BIST, scan shift and slices-off** run as for release 1.1.

The run records are runs 059 (A0) and 060 (A1); the release run is run 061.

Release 1.4: revision B0 and the 1.4 GHz grade
----------------------------------------------

``flow/revision_b_sims.mk`` runs the same simulations on B0's final netlists under
``build/sims_b``, and ``make sims-b0`` runs them each to its end. B0 carries A1's reset, so its
four-state run takes A1's reset table and its reset run A1's three cases, which must pass on B0 and
fail on release 1.0's top. The benches expect ID 0x52434DB0, and B0's netlist told to expect A1's
ID must fail. The scan check lists the three flops of B0's core reset, which the flow leaves out of
the chains (``--unscanned``), with the logic and inputs that only they drive, as untested; a flop
so named that stands in a chain, or is missing, fails. The 1.4 GHz grade's simulations are release
1.2's (``flow/grade_checks.mk``) on its new netlists.

BIST
----

The bench powers the slices up, writes BIST_CTRL with select and then with select and start,
polls BIST_STATUS until bit 0 is set and expects exactly 0x00000001. A second run puts a stuck
cell into one SRAM model with the models' FAULT_WORD, FAULT_BIT and FAULT_VALUE parameters, set
by defparam from the case file: word 17, bit 200 of the receive context SRAM of slice 3, stuck at
1. It expects 0x00040003, which is done, fail and the fail bit 8 + 3 x 3 + 1.

Scan shift
----------

The bench sets scan_mode and scan_en, drives a random pattern into every chain at 100 MHz for the
longest chain plus 64 cycles, and compares each chain's output with the pattern delayed by the
chain's length. The kit's scan flops have inverted outputs, so a chain may invert. The first
compared bit sets the chain's polarity, and every later bit must agree with it. Every chain needs
at least 32 compared bits without a mismatch or an unknown.

The lengths come from the chain reports that stitching writes, with one line for each chain of
its level, such as ``chain 0 scan_in[32] scan_out[32] flops 1779 lockups 0 first NAME last NAME``.
The slice report lists ports 0 to 3. The top report lists its own chains on ports 32 to 37, and
may list 0 to 31. ``scripts/scan_chain_lengths.py`` turns the slice report, or both reports for
the top, into the lines ``chain N length L`` that the bench reads, with N the port. Top port
4s + c reaches chain c of slice s through the clamps. A chain's length is its flop count, because
a lockup latch passes its bit in the same cycle. A line that does not parse, a chain whose input
and output ports differ, a missing chain or a missing report fails the run, and so does a missing
netlist, with "no stitched netlist".

Bad cases
---------

Each check has been seen to fail on a bad input. The inputs are kept in ``tests/cases`` and
``tools/run_sims.sh cases`` runs them. The run passes only when each case fails as expected and
each good case passes.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected and seen
   * - offsim_leaky_clamp
     - ``offsim_leaky_clamp.sv``, a clamp without the gate on fetch_valid
     - the bench fails (51 of 58 checks) and the flop check finds 93 of 842 top signals unknown
   * - fourstate_no_reset
     - ``fourstate_no_reset.f``, no reset at all
     - control outputs unknown, no register access, fails
   * - fourstate_request_unmasked
     - ``fourstate_request_unmasked.sv``, the sequencer with n_pwr_req from the request flop
       alone, as up to commit 8175704
     - n_pwr_req unknown at power-on and known only from the 4th clk edge, fails (3 of 12
       checks); the runner also requires the failure at power-on
   * - bistsim_stuck_bit_unexpected
     - ``bistsim_stuck_bit.f`` without its expected fail bit
     - BIST_STATUS 0x00040003 against 0x00000001, fails
   * - scansim_broken_chain
     - ``scansim_slice_chains.sv`` with a cut in chain 1, and ``scansim_chains.txt``
     - chain 1 fails
   * - scansim_wrong_length
     - the same chains with ``scansim_chains_wrong_length.txt`` (chain 3 one flop longer)
     - chain 3 fails
   * - scansim_no_netlist
     - no slice netlist
     - "no stitched netlist", fails
   * - scansim_good_chains
     - ``scansim_slice_chains.sv`` with ``scansim_chains.txt``
     - passes, chain 2 inverted

Results
-------

The RTL runs below are of a clean checkout of commit 4e031c8, whose RTL is that of b9c554c. The
runs on the synthesized netlists (``build/LEVEL/synth``), which have no scan chains and no
placement, proved the netlist set-up. The final netlists are those of the release build at
commit 3100fd1, built to GDS at both levels, with the chain reports of its stitching. Every run
on them passed. The slices-off run took about 25 minutes on the final netlists, 20 on the
synthesized ones and 6 seconds on the RTL, and the others a few seconds each, with two threads.

.. list-table::
   :header-rows: 1

   * - simulation
     - RTL
     - synthesized netlists
     - final netlists
   * - slices-off, bench
     - 24 passed, 1 failed (drain_ends_under_context_accesses)
     - 24 passed, 1 failed (the same check)
     - 25 passed, 0 failed
   * - slices-off, always-on flops
     - 842 signals (flop bits and memories), none unknown
     - 10,347 flop cells, none unknown
     - 10,679 flop cells, none unknown
   * - four-state reset
     - 7 passed, 0 failed
     - 7 passed, 0 failed
     - 7 passed, 0 failed
   * - BIST, clean SRAMs
     - 3 passed, 0 failed, done after about 2,600 cycles
     - 3 passed, 0 failed
     - 3 passed, 0 failed, done after about 2,592 cycles
   * - BIST, stuck bit
     - reported as 0x00040003
     - reported as 0x00040003
     - reported as 0x00040003
   * - scan shift, rcm_slice
     - not applicable
     - not applicable
     - 4 chains of 2,505 flops, all passed
   * - scan shift, rcm_top
     - not applicable
     - not applicable
     - 38 chains (32 through the slices, 6 of the top's own with 1,779 and 1,780 flops), all
       passed, n_pwr_req high in every shift cycle
   * - bad cases
     - each as expected
     -
     -

The final netlists' runs were made after the top began to refuse every context access outside
ON (commit 658f74d), so drain_ends_under_context_accesses passes there, with DRAIN ending 29
cycles after its last return. The RTL and synthesized runs above came before that change.

Context accesses hold off the power-down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This check failed on the RTL and the synthesized netlists of commit 4e031c8. When a context read
followed each B response by one AXI cycle, DRAIN did not end. The bench waits 2,000 cycles, and an
earlier run of the same bench held DRAIN for the whole 190 us until its time-out. The drain ended
only when every slice reported ev_idle and no access was in flight in the same cycle, and a slice
was busy serving each read for some cycles after its response. With one more idle AXI cycle
between reads, DRAIN ended after 39 cycles. The specification now has the top refuse every
context access outside ON, DRAIN included, and the top does so from commit 658f74d on. On the
final netlists DRAIN ends 29 cycles after its last return although the reads go on back to back.
After the check the bench pauses its reads until SLEEP and goes on.

Unknown flops without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From an unknown start the RTL holds 272 top signals unknown after reset (data registers, queue
entries and a few flags such as the context-access engine's ``writing``), because those flops
have no reset, as the plan allows. That is why the slices-off run starts from known flops. In the
netlist such a flop feeds control logic through gates, which propagate an unknown where the RTL's
``if`` takes one branch. An earlier synthesized top, run in the four-state bench, left n_pwr_req
and the AXI ready outputs unknown after reset for that reason and because the sequencer read the
AXI domain's CONTROL flop before the AXI reset had acted. The current top holds the AXI domain's
controls away from the core until that reset has acted, and its synthesized netlist passes.

Regulator model
~~~~~~~~~~~~~~~

The request flop behind n_pwr_req holds a random value until the 4th clk edge with rst_n low. Up
to commit 8175704 that value reached the port, and a regulator model that followed the port from
time zero powered the slices up unasked, dropped the supply later while the slices were on, and so
made their outputs unknown in state ON. The slices-off bench therefore samples n_pwr_req on the
clock once rst_n has risen. From commit a287a3f the rst_n port gates the request, so n_pwr_req is
low from power-on, and the four-state bench's regulator follows it from time zero.
