Testbench
=========

The top-level testbench ``rcm_tb`` drives ``rcm_top`` through its ports only and checks every
transfer against the interface specification. It was written from the interface and the plan,
without the RTL. The same bench serves the slice's sign-off with the instance ``dut.u_slice0``,
so its throughput runs use the rings of slice 0. It runs in Verilator (``--binary --timing``),
builds once, and runs once for each plusargs entry. The last plusarg, ``+period_ns``, sets the
clk period.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/rcm_tb.sv``
     - the bench top: port drivers and monitors, register and context access, the runs
   * - ``tb/rcm_bench_pkg.svh``
     - ring scoreboard, context layout, host fabric and engine models, random numbers, included
       by each bench file so that the bench builds in any file order
   * - ``tb/rcm_axi_master.sv``
     - AXI4-Lite master on n_axi_clk, with checks on the slave's responses
   * - ``tb/rcm_regulator.sv``
     - VDD_RING regulator with a slow power-good fall and a four-phase check
   * - ``scripts/run_bench.sh``
     - builds the bench into ``build/bench`` and runs every test and every deliberate fault

How it checks
-------------

Inputs change at the falling edge of clk, and outputs are sampled just after it, so a transfer
that the bench sees then happens at the next rising edge. The AXI master works the same way on
n_axi_clk. Nothing is judged until rst_n has been low for eight cycles, because a netlist starts
from random flops, and the design's own assertions are switched off until STATUS first shows the
slices on, since a slice flop is reset only once the slice clock runs. Every run passes from zero,
all-ones and random start states.

The interface leaves free the order between rings and slices, the order between a doorbell and a
completion of one ring, and the cycle in which a fetch or hand-off follows its event. The bench
therefore keeps one scoreboard for each ring and checks order and content within the ring. It
counts descriptor positions without wrapping, so that the index is the position modulo the ring
size, and it never lets a ring's producer run more than the ring size ahead of its hand-off.

.. list-table::
   :header-rows: 1

   * - transfer
     - what is checked
   * - fetch on w_fetch
     - the ring is loaded and enabled; the index is the next one in order and lies behind a
       producer that a doorbell has set; address and slot follow from base and index; the slot has
       no fetch outstanding, and a descriptor in it had credit to be handed off; reserved bits 0
   * - work on e_work0, e_work1
     - the engine matches the direction; the index is the next one in order; the descriptor is the
       one the host returned for that index; masks and HopID come from the context; the ring had a
       credit left; reserved bits 0
   * - doorbell, completion, return
     - applied to the scoreboard when forwarded, ignored when the port discards; a return whose
       slot is stale or has no fetch outstanding is expected to be dropped
   * - context read of a quiet ring
     - the whole context equals the scoreboard's, slot states and stale bits included, and an
       enabled ring has stopped only where the fetch and hand-off rules stop it

A context write moves the ring to a new epoch. Its outstanding fetches become stale. A
descriptor that had returned but not left may still leave once as work of the old context, since
a hand-off in progress finishes first, but only if it is at the head of the ring and had a
credit. A context access among events of its ring is checked
against the interface's window: the read must show every doorbell taken before the CTX_CMD write
and none taken after its response, and a write must be overwritten by none of the events taken
after its response.

Every cycle the bench also checks the rules of the ports. A stream output keeps valid and data
until its transfer. w_db is never ready while the event ports are closed, e_cpl0 and e_cpl1 are
never ready in DRAIN, and e_cpl0, e_cpl1 and w_ret are ready whenever they must accept and
discard. No port is ready and no output is valid while rst_n holds the block in reset. Reserved
output bits are 0. n_axi_clk is low while clk is low and rises once every two cycles, does not
toggle while rst_n is low, and starts no earlier than eight of its cycles after it. The AXI ports
accept nothing and answer nothing while n_axi_aresetn is low, a response comes only for an access
in flight, and it is held until taken. n_pwr_req rises only with n_pwr_good low and falls only
with n_pwr_good high, and is high whenever scan_mode is.

Runs
----

Each run starts with both resets, waits for power-up, loads the contexts it uses through the
context window and sets event enable. Each ends by reading back the context of every ring it
loaded once the block is quiet, except the ring sweep at the end of ``latency``, which reads back
four of its rings.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it does
     - covers
   * - ``+test=workload``
     - Sixteen rings in each of the eight slices, visited in turn so that every doorbell misses,
       both engines streaming with completions returned, every fetch returned, 5% backpressure
       on w_fetch and the work ports, for 3,000 cycles. Prints ``FIGURE cycles`` and the window
       as ``FIGURE workload_start_ns`` and ``workload_end_ns`` for the power analysis.
     - power activity
   * - ``+test=hits``
     - 1,000 doorbells at one a cycle to four resident rings of slice 0. Prints
       ``FIGURE hit_events_per_kcycle`` over the window from the first to the last, and fails
       unless w_db took one a cycle.
     - throughput
   * - ``+test=swaps``
     - 960 doorbells to 24 rings of slice 0 in turn, each missing. Prints
       ``FIGURE swaps_per_kcycle`` and fails below one swap every two cycles.
     - throughput
   * - ``+test=latency``
     - A doorbell that misses, with nothing else in flight, to a ring of every slice and to a
       receive ring of slices 6 and 7. Prints ``FIGURE miss_fetch_cycles``, the worst, and fails
       above 13. Then a sweep of the rings of every slice: a quarter of each slice's rings (those
       whose number inside the slice equals the slice number modulo four, so that every ring
       number is met in two slices) and its rings 0, 51, 63, 64, 115, 119 and 127 are written
       with both slots idle and fetched twice, and both descriptors must leave as work, since
       such a write marks neither slot stale. The rings 51 and 119 of every slice then take the
       stale sweep of ``cfg``; four of them are read back, not all 300, which would take longer
       than the sweep.
     - R10, R8 in every slice
   * - ``+test=resets``
     - Power-on with rst_n alone, then the reset values. rst_n alone in mid-traffic with a fetch
       unreturned and completions waiting, which are offered in the first cycles after it and
       must be discarded; an AXI read at the first n_axi_clk edge; the reset values again, SLEEP
       while power-good is high, the contexts reloaded and read back before event enable.
       n_axi_aresetn alone while a context read waits behind a busy slice, and a read of another
       ring of that slice in the first AXI cycle after it, which must return that ring's data.
     - R9, R13, S2, S5, S6
   * - ``+test=power``
     - Doorbells, completions and context reads offered in every cycle of the power-down and
       power-up sequences, and returns in every cycle outside the drain. The first power-down
       holds one fetch's return: the sequencer must stay in DRAIN with w_ret open and e_cpl
       closed, take the return and then sleep, with every fetch returned and every descriptor
       that had a credit handed off. While off, a context read and a write answer SLVERR at once
       with zero data. scan_mode raises n_pwr_req while the sequencer is off. The second cycle
       raises the wake request while power-good is still high from the power-down, and the third
       pulses rst_n while the sequencer sleeps. The second power-down is requested by writing
       CONTROL with event enable left at 1, so that CONTROL reads 0 afterwards only if the
       power-down itself cleared it. Each power-up reloads the contexts, which must read back
       unchanged before event enable.
     - R6, R7, R9, S1, S2, S4
   * - ``+test=ordering``
     - The review's cases at the ports: twelve doorbells at one a cycle to a missing ring,
       doorbells and completions back to back to an evicted ring, completions with credits back
       to back, credits saturating at 65535, a return for a slot with nothing outstanding, a
       context write with a fetch outstanding and its return dropped, two such writes, no refetch
       of a stale slot, a restart that fetches from the other slot first, descriptors without
       credit abandoned by a context write, rings of one and of odd size, and one doorbell that
       asks for all but one of a ring's descriptors. Then every counterexample of the protocol
       models as listed in their document. Then long stalls of the work ports while six transmit
       and six receive rings of slice 0 stream: e_work1 held low for 300 cycles, then e_work0,
       then both, twice over, so that the work queues and the hand-off queue fill up behind a
       stalled engine; every work item must leave once, in order and with its
       data, and every ring must hand off at least 20 descriptors. Then the same once over with
       two transmit and two receive rings of each of slices 1 to 7 streaming together, each ring
       handing off at least 8, and then each slice alone with three rings of each direction,
       both work ports ready in one cycle of ten at random for 300 cycles, each ring handing off
       at least 2. Last comes the work queue sweep, each slice alone with four receive and two
       transmit rings streaming: e_work1 is held low until the slice's receive work queue is full
       and is then opened by five ready patterns of six cycles in turn (101000, 101010, 010100,
       001010 and 101100, first cycle on the left), each followed by 12 cycles low, six times
       over. The sweep's descriptors are all ones or all zeros, alternating along each ring, so
       that any bit lost or gained on the way shows. Each ring must hand off at least 8.
     - R1, R2, R8, S3, M1 to M5
   * - ``+test=bist``
     - March BIST from BIST_CTRL after traffic on two rings of every slice: done with no fail,
       select reads back, start reads 0, event enable cleared. The contexts are reloaded and
       traffic fills the SRAMs again before a second run, which must pass too, so a run that did
       not start from the first March element fails. A third run follows at once, with done low
       while the engines work. A fourth is started with scan_mode high, where n_axi_clk is clk
       itself (Plan, Clocks, resets and modes), so the start pulse from the register file lasts
       one clk cycle. Traffic after each run.
     - BIST
   * - ``+test=random +seed=1``, ``+seed=2``
     - Forty rings of mixed sizes (2 to 65,535), one slice with more rings than its cache, 30%
       gaps on every input and backpressure on every output, returns in random order, spare
       completions, restarts of rings with their returns held, reads of disabled rings, and
       returns that no fetch asked for.
     - all ring rules
   * - ``+test=cfg``
     - The register access rules (read-only registers, unlisted addresses, write strobes, CTX_CMD
       with no strobe), a context read and a context write among events of the same ring, STATUS
       showing the access in flight, and a write to a resident ring. Then a context write to every
       one of the 128 rings of slice 0 while both of its slots have a fetch outstanding, so that
       each of the slice's 256 stale records is set; every third ring is written twice. The
       returns are held for 200 cycles after the writes, a read of four of the rings (ring 51 of
       each direction among them) must show both slots in state 1 and stale, and then every
       return must be dropped, with no work item and no new fetch. Two rounds of four fresh
       descriptors a ring follow, so that each slot takes four returns after its stale one, and
       every ring must hand off all eight with the new data. A last write of every ring finds
       both slots idle and must mark neither stale: one more fetch of each slot must leave as
       work.
     - context window, R8
   * - ``+test=event_order``
     - Release 1.4's copies only (``eco/event_order/tb.patch``). Three cases, each point from a
       power-on reset with the host fabric and engines reset too. ``bist_traffic``: hand-offs
       queued in slices 0 to 3 behind a stalled e_work0 when BIST starts, and a return that w_ret
       takes two cycles before to one after the edge of the BIST_CTRL write (E, found from the
       write's own handshake), in slices 0 and 7; every work item must carry the descriptor
       returned for its index, or not leave. ``bist_doorbell``: a doorbell aimed at every edge
       from E-2 to E+8 while a fetch is outstanding; after BIST, the ring's first context write
       must leave both slots in state 0. ``access_return``: ring 0x38f's return held on the
       return bus behind sixteen returns of slice 6, whose engine is stalled, and a CTX_CMD read
       of it 33 to 36 cycles after w_ret took it; the read must show the return applied.
     - 1.4-D1 to 1.4-D4

The four runs named after figures also hold the specification's limits themselves, so that a
slower pipeline fails the bench as well as the goal.

Deliberate faults
-----------------

``scripts/run_bench.sh`` also runs four copies of the runs with a fault planted in the bench
(``+inject=NAME``), and passes only when each fails. They show that the checks catch a wrong
descriptor in a work item (``descriptor``, in the workload), a lost doorbell in the read-back
(``producer``, in the hit run), an event port open while it must be closed (``closed``, in the
latency run) and a discarded completion that changed a context (``discard``, in the power run).

Running
-------

``scripts/run_bench.sh`` builds with four threads and runs everything, printing one line per run
with its figures, the total run time and ``N passed, N failed``. The eleven runs take 21 to 30 s
of simulation together, against the 40 s that sign-off allows, depending on the machine's load.
These are the simulator's own wall times in sign-off's bench checks of the tree with the work
queue sweep: 20.9 s in ``signoff run signoff/rcm_top.toml --only bench,coverage,mutants``, of
which ``ordering`` takes 5.7 s, ``cfg`` 3.3 s, ``workload`` and ``bist`` 2.3 s each and
``latency`` 1.7 s, 25.9 s in ``--only design,bench`` of the top, and 29.6 s in ``signoff run
signoff/rcm_slice.toml --only bench``, with 8.2 s for ``ordering``. The sweep lengthens
``ordering`` from 46,095 to 61,355 cycles. Logs go to ``build/bench``.

Mutants
-------

In the slice's sign-off run, ``signoff run signoff/rcm_slice.toml --only bench,coverage,mutants``
(where the eleven runs took 27.9 s, before the work queue sweep was added to ``ordering``), the
bench catches 30 of the 30 mutants of the slice's main draw (one more is proved equivalent), against
the bar of 85%, and 19 of the 20 of the control draw, with the runs widened as described above. The
stale sweep of ``cfg`` catches the mutants of the stale records (the stale set of ring 51 slot 0,
the ring match of the stale set, the stale clear), and the work port stalls of ``ordering`` catch
those of the receive room of the hand-off read, the hand-off request queue's write pointer and the
transmit work queue's skid register. The one left forces the receive context SRAM's write enable on
while a transmit ring's context is written back beside a swap-in read of a receive ring. It
overwrites only the word of the receive ring being swapped in, which is then resident: a context
access of a resident ring uses the cache, its eviction writes the word back before anything reads it
again, and a reset, power-up or BIST, the only other ends of its stay, lose the SRAM contents (Plan,
Sequencer). No port can show it, so it stays as a known survivor.

At the top, in ``signoff run signoff/rcm_top.toml --only bench,coverage,mutants``, the bench
catches 28 of the 30 mutants of the main draw (93.3%, against the bar of 85%; 23 of 30 before
the runs above were widened) and 18 of the 20 of the control draw (90%, against 70%). The work
queue sweep left these scores as they were, because the one mutant of this draw that it aims at
was already caught by chance. The newly caught are the stale set of ring 119 slot 0 of slice 3
taking the slot's outstanding bit inverted (the ring sweep of ``latency``), slice 0's BIST not
restarting its March element (the run after traffic in ``bist``), the BIST control's start edge
taken a cycle late (the run in scan mode), a descriptor bit of slice 6's receive work lost when
its queue pops its last entry while it is pushed (the work queue sweep of ``ordering``) and the
sequencer's power-down pulse (the power-down of ``power`` requested with event enable left at
1). Two of the main draw survive:

- The reset value of bit 37 of e_work0_data. It shows only while e_work0_valid is low, and the
  interface does not define the work data then: it holds data only from valid to the transfer
  (Interface, opening paragraph) and sets reserved output bits to 0 (Interface, section Payload
  formats), and bit 37 is a descriptor bit. A check of it would test the implementation, not
  the interface.
- The receive work room of slice 5's hand-off read taken as if every read in flight were a
  receive read. After a transmit read, a receive read then waits one cycle when the receive work
  queue has exactly one free place. The queue holds entries only behind a full output register
  and skid register, so this happens only in the few cycles after e_work1, or the work merge's
  turn, has refused the slice, and the delayed item has at least two items ahead of it. Every
  work item still leaves once, in order and with its data. The interface (section Ring behaviour,
  Throughput) sets no latency from a return or completion to its work item and bounds the
  hand-off rate only from above, so it lets this delay stand. The rate that the plan
  implies is at most one work item every second cycle for each slice, because the slice takes
  at most one return every second cycle (Plan, Swaps and stage T as built) and each work item
  needs one, while the hand-off unit reads one request a cycle. The mutant keeps that rate. It
  never acts while e_work1 is ready in every cycle and no other slice sends receive work, and
  under backpressure the port sets the rate, not the read. Its only mark at the ports is a gap
  of one cycle while a backlog drains after a stall, and a rule that caught it would have to fix
  the cycle of each hand-off.
  In a scratch copy of the RTL the condition came up 11 times in slice 5 in ``ordering`` (seed
  1), all of them in the work queue sweep, and the bench passed with the mutant applied, with
  seeds 1 and 2. In 3,000 cycles of six receive and two transmit rings streaming in slice 5, with
  e_work1 ready in every cycle, every second or every third, it never came up, and the slice
  handed off the same number of work items with and without the mutant (563 receive and 187
  transmit with seed 1 and e_work1 always ready).

The two survivors of the control draw change nothing that the block can reach from its ports, so
no test can catch them. Sign-off's mutant check proves neither equivalent and counts both as
survivors, in the same run as above:

- Slice 0's stage U clearing the stale bit of slot 1 on a return that is not dropped, where it
  should keep it. A context's stale bit is set only by a context write that finds the slot's
  fetch outstanding, and that write sets the prefetch unit's stale record of the slot too (Plan,
  Ordering rules, rule 12; Interface, section Registers). The slot then stays in state 1 and is
  not fetched again, so its next return is that fetch's, which is dropped and clears both. A
  return that is not dropped therefore always finds the context's stale bit clear, and keeping or
  clearing it gives the same context. A reset keeps this, since a slot left stale in the memory
  is also left in state 1, with no fetch outstanding and so no return. Only memory contents that
  no context write made, after a power-up or BIST, could hold a stale bit on a slot in state 0,
  and software reloads every context before it sets event enable (Interface, section Event
  ports), the first write setting both slots to state 0 and clear. In a scratch copy of the RTL
  that counted these returns in all eight slices, the eleven runs applied 13,375 returns that
  were not dropped and 297 dropped ones, and no return that was not dropped found the stale bit
  set.
- Slice 5's scoreboard leaving its parked events out of its busy flag. An event is parked into
  the event queue's replay queue in the same cycle as its entry's count rises, and leaves it in
  the same cycle as the count falls, so a count is above 0 only while the replay queue holds an
  event. The event queue's own busy flag includes the replay queue, and the scoreboard's busy
  flag is used only together with it, in the quiet condition of a context access and in the
  slice's idle flag, so the term is redundant and the mutant is equivalent. In the same scratch
  copy the runs had 2,257 cycles with a parked event and none of them with the replay queue
  empty.

The fourth newly caught mutant needs a slice's receive work queue pushed in the very cycle in
which it pops its last entry. The random stalls of each slice alone meet that cycle only by
chance, twice in slice 6 in a run, and mutants are drawn in any slice, so the work queue sweep of
``ordering`` makes that cycle on purpose. Each of its ready patterns opens e_work1 for a cycle,
closes it and opens it again, which empties the skid register while the hand-off read pushes the
queue. In a scratch copy of the RTL that counted the cycle, the sweep met it 19 to 32 times in
each slice with seeds 1 and 3, at least 8 times each with bit 82 of the pushed descriptor set and
clear. With the mutant applied by hand to the queue of each slice in turn, ``ordering`` failed in
all eight slices with seeds 1 and 2, with errors in the sweep every time. The random stalls
before it caught only slice 4 and slice 6 with seed 1, and slice 6 with seed 2.

In release 1.4's release run (run 066) the 1.4 GHz grade's top keeps the four survivors above,
numbered 6, 26, 100 and 107, and its slice the one of its control draw. B0's RTL differs, so its
top's draw is numbered otherwise from the control draw on: it catches 29 of 30 and 18 of 20, and
its survivors are 26 of the main draw and 101 and 108 of the control draw, the same mutations as
26, 100 and 107 above (the receive work room of slice 5's hand-off read, slice 0's stage U
clearing a stale bit, and slice 5's scoreboard busy flag without its pinned term). The main draw's
bit 37 of e_work0_data was not a survivor there.

What the bench does not check
-----------------------------

The bench runs in two states, so unknown values are left to the four-state and slices-off
simulations, and scan chains to the scan shift simulation. Data outputs while their valid is low
are not checked, because the interface does not define them. The work merge's equal share for
each slice is not a port rule and is not measured, nor is the rate of hand-offs. BIST is seen to
pass but not to report a fault, since the bench may not override the SRAM models' fault
parameters; the BIST simulation covers that. In the workload every doorbell misses, while returns
and releases may find their ring still resident.
