Plan
====

Muntinlupa-RCM keeps the ring contexts of a USB4 host router. The router has 512 transmit and
512 receive rings, one for each HopID and direction. Every doorbell from the host, every
completion from the two DMA engines and every descriptor return changes the context of one ring.
The rings are spread over eight identical slices. Each slice keeps its contexts in SRAM and the
live half of its busiest rings in a small fully associative cache, so that events to those rings
retire at one a cycle. The block runs at 1.2 GHz at SS (0.63 V, 100 C) in ASAP7, and its slices
sit on a supply that an external regulator switches off when all links sleep.

Status: the RTL is frozen at commit a2fd76d (slice) and 658f74d (top). From here an RTL change needs
a reason from a report, a review or a failing test, and is recorded in runs/. The outline that joins
the specification's limits at this freeze is a die of 583.52 x 346.76 um (202,341 um2, 1.68:1) with
slices of 133.38 x 133.38 um, set by 63% slice utilization after placement and 10 um channels.
Both levels of that design were signed off on the build of commit 8175704 (runs 029 and 034). A
hand-off review then changed the top (n_pwr_req held low by rst_n, the clamps kept as instances for
the UPF, sparser V7 arrays in its grid; runs 038 and 040), and release 1.0 is commit de07a93: ``make
signoff`` on a clean clone of it passes every step, with both levels in SIGNOFF PASS as release
runs (run 041). Release 1.1, an ECO on the routed 1.0 top that closes the clamps while rst_n is
low, is commit b0feef1: ``make signoff`` on a clean clone passes all 23 steps, with the slice and
the ECO top in SIGNOFF PASS as release runs (run 047; see Release 1.1). Release 1.2 adds a 1.4 GHz
speed grade of the same design in the same footprint (see Release 1.2).

Overview
--------

The slice is hardened once and placed eight times. Each level has its own sign-off configuration.
The specification's 286,000 cells count the eight slices and the top together. As synthesized, the
design has 8 x 32,874 + 26,147 = 289,139 cells. Placement, the clock trees and timing repair bring
it to about 352,000 after routing (38,476 in each slice and 44,552 of the top's own).

=========  ==========  ======  ==========  =========  ===========  ======================================
level      module      copies  supply      planned    synthesized  macros
                                           cells      cells
=========  ==========  ======  ==========  =========  ===========  ======================================
slice      rcm_slice   8       VDD_RING    32,000     32,874       u_ctx_tx, u_ctx_rx (fakeram7_64x256),
                                                                   u_desc (fakeram_256x128)
top        rcm_top     1       VDD         30,000     26,147 own   u_slice0 to u_slice7 (rcm_slice)
                                           own
=========  ==========  ======  ==========  =========  ===========  ======================================

Rings and events
----------------

HopID bits [2:0] select the slice, so consecutive HopIDs land in different slices. Inside a slice
a ring is named by {direction, HopID[8:3]}, seven bits, so every slice owns 64 transmit and 64
receive rings. Slice s owns the HopIDs whose bits [2:0] equal s. For example, receive ring 0x15
belongs to slice 5 and is ring 0x42 inside it.

There are four kinds of event. A doorbell carries a new producer index from the host. A completion
carries a consumer index and returned credits from an engine. A return carries a fetched
descriptor into its slot. A release tells the ring that the hand-off unit has read a slot's
descriptor for a work item. Doorbells and completions come from the ports, returns come from the
fabric through the prefetch unit, and releases come from inside the slice.

The top turns doorbells and completions into one 33-bit event format. Doorbells enter at the west
end of the spine and travel east, and completions enter at the east end and travel west. The
spine stop of each column merges them into the event inputs of its two slices, one event a cycle
into each slice. Returns travel east on their own bus. The effect of every event on the context,
and the fetch and hand-off rules that follow it, are given in Interface, section Ring behaviour.
The reference model (model/rcm_model.py) follows that section event by event.

Slice
-----

An event first waits in the event queue, which it bypasses when the queue is empty. In stage T it
is compared with the cache tags and with the rings of the swaps in flight, and the forwarding
source is chosen, all in one cycle. In stage U the 128 live bits are taken from the cache entry or
forwarded from the event before, the event is applied, and the entry is written back.
Back-to-back events to one ring therefore retire on consecutive cycles.

A miss starts a swap. The victim's whole context, its live bits and the static copy beside them,
goes into the write-back register, and the incoming ring's context is read from its SRAM. The read
data enters stage U, which merges the event that missed with its own logic and fills the entry.
Every later event for a ring in flight is parked by the scoreboard and replayed in order, so each
event is applied exactly once, on one path. The scoreboard keeps a parked count for every ring,
and the ring counts as in flight until that count is back to zero, so an event that arrives after
the fill still parks behind the earlier ones.

================  =================  ==================================================================
unit              module             job
================  =================  ==================================================================
event queue       rcm_event_queue    eight-entry input queue with an empty bypass, a four-entry
                                     return queue, a thirteen-entry release queue and the
                                     eight-entry replay queue of parked events
tag match         rcm_tag_match      stage T: picks the next event, tag compare, swaps in flight,
                                     forwarding select, room check
ring cache        rcm_ring_cache     CACHE_ENTRIES entries of tag, 128 live bits and the 128-bit static
                                     half, with a pseudo-LRU victim
event update      rcm_event_update   stage U: applies the event or merges the missed one, writes or
                                     fills the entry, raises fetch and hand-off requests
swap pipeline     rcm_swap           reads the incoming context, writes the victim back
scoreboard        rcm_scoreboard     entries locked by a swap, parked counts, the write-back in flight
prefetch          rcm_prefetch       issues fetches, keeps the outstanding and stale records, writes
                                     returns into u_desc
hand-off          rcm_handoff        reads a ready descriptor, sends the work item, raises the release
context access    rcm_slice_cfg      context reads and writes from the register file, ordered with
                                     events
BIST engine       rcm_mbist          March C- on the slice's three SRAMs
wrappers          rcm_sram_ctx,      SRAM with BIST mux, clock gate with test enable, synchronizer
                  rcm_sram_desc,
                  rcm_clock_gate,
                  rcm_sync
================  =================  ==================================================================

CACHE_ENTRIES is the sizing parameter of rcm_slice, the one place where it is set. It was planned
at 12 and is accepted from 4 to 14. It was set once, at the first synthesis, to the value that
brings the slice nearest 32,000 cells. That synthesis gave 22,360 cells at 4 entries, 27,638 at 12
and 29,590 at 14, so CACHE_ENTRIES is 14. The top instantiates the slice without overriding it.

Memories
~~~~~~~~

========  ===============  ==========  ===================================  ==========================
instance  macro            words x     contents                             address
                           bits
========  ===============  ==========  ===================================  ==========================
u_ctx_tx  fakeram7_64x256  64 x 256    transmit contexts                    HopID[8:3]
u_ctx_rx  fakeram7_64x256  64 x 256    receive contexts                     HopID[8:3]
u_desc    fakeram_256x128  256 x 128   two prefetched descriptors a ring    {direction, HopID[8:3],
                                                                            slot}
========  ===============  ==========  ===================================  ==========================

The SRAMs have no bit write mask, so a write-back must carry the whole 256-bit word. The slice therefore
keeps the static half (base, size, HopID, frame-delimiter masks) beside each cache entry. A swap is
then one read of the incoming context and one write of the victim. When both rings are in the same
direction the two accesses share one SRAM and take two cycles, which is the specification's rate of
one swap every two cycles. Re-reading the victim's static half would add a third access and miss
that rate. The static copies take no part in the associative match or the forwarding path. Read
data is valid in the cycle after the read is issued, since the SRAM registers its output.

Ordering rules
~~~~~~~~~~~~~~

The protocol models check these rules at the smallest size where requests collide (see Protocol
models). Several were found necessary by a counterexample there. They hold in every slice:

1. Events to one ring from one source retire in arrival order, across a swap too.
2. The scoreboard marks a ring from its swap until its fill, and counts the events parked for it.
   A new event for a marked ring, or for one with a non-zero count, is parked. The ring stays in
   flight until the mark is clear and the count is back to zero.
3. Each event is applied once, by stage U or by the swap merge, never both. The swap merges only
   the event that missed, and every parked event is replayed.
4. A replay is taken only for a resident ring. An entry whose ring has parked events, a swap
   pending or an event in stage U is never chosen as a victim, so every replay hits.
5. A miss that cannot start a swap (the read stage busy, no entry free to evict, or its own ring
   just chosen as a victim) stays at the head of its queue and is not parked.
6. Stage T takes a ready replay whenever the head of the event queue cannot go.
7. A swap-in never reads a ring whose current data is elsewhere. No context read is issued while a
   write-back of the same ring is in flight, and a ring that has just been chosen as a victim is
   read only once its data is in the SRAM or in the write-back register.
8. Stage T selects forwarding when the event in stage U is for the same entry. Stage U then takes
   its own previous result, because the data read in T is one write old.
9. Stage U and the swap merge examine the fetch and hand-off rules after every event. An event
   that needs a fetch or a hand-off waits while that queue is full, and the rule is never skipped.
10. Returns have a queue of their own, and a hand-off never waits on a release that cannot be
    applied. In the message model releases are a pending flag per ring and slot, taken in any
    order, and stage T takes any queue head that can go.
11. A context access closes only the ev\_ port. Events already queued, returns and releases keep
    flowing, and the access is served once the queues, stages T and U, the swap pipeline, the
    write-back register and the hand-off queue are empty and no return is being taken.
12. A context write is ordered with the events of its ring and updates the cache when the ring is
    resident. Every {ring, slot} has a stale bit in the prefetch unit (128 x 2 flops). A committed
    context write sets it for each slot with a fetch outstanding. The slot's return clears it, and
    a stale return is not written into u_desc but still becomes a return event, marked dropped,
    which sets the slot to state 0 and clears the context's stale bit. The slot is not fetched
    again before that return, because it stays in state 1, and a second write before the return
    keeps it stale.

Rule 12 replaces the generation bit of the first plan. A generation bit flipped by every context
write comes back to its old value after two writes, so a return from before both writes would
match. A stale bit is set by the first write and stays set through any further ones. The fetch tag
is {direction, HopID, slot}.

The slice keeps a record of which slots have a fetch outstanding, from the fetch decision until it
takes the return. Slice reset clears it, and BIST select holds it clear (see Memory BIST). A
context write takes state 1 only for a slot in that record, so the first write of a ring after a
reset, a power-up or BIST sets both slots to state 0, whatever the SRAM held.

Swaps and stage T as built
~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage T starts no swap while the swap's read stage is busy, so swaps start at most every second
cycle. The victim's write goes to its SRAM in the cycle of the incoming read when the two rings
are in different directions, and in the next cycle when they share an SRAM. Any later swap reads
at least two cycles after the earlier one, so the victim's write always lands first. A swap-in
therefore never reads from the write-back register, and the bypass that the models keep as a guard
(a swap-in taking its data from the write-back register) is not built. An assertion in the swap
pipeline checks that no read goes out while a write-back of the same ring is pending.

An event for a ring that has just been chosen as a victim finds no tag, because the entry already
carries the incoming ring's tag. It misses and waits at its queue head for the next swap slot
(rule 5) instead of parking, and its read then finds the victim's data in the SRAM (rule 7).

The read data is registered into stage U, and in the next cycle stage U applies the missed event,
fills the entry and pushes any fetch or hand-off. No hit enters stage U with the read data. For a
miss this gives the latency of the table in Latency: the SRAM samples the address at edge 5, the
read data is registered at edge 6, and the fetch request is in the fetch output register at
edge 7.

Stage T picks one candidate a cycle, in the order: a ready replay, the release queue, the return
queue, the event queue. It lets the pick through only when the fetch queue and the hand-off queue
have room for one request each for it and for every event already past T (in stage U or in the
swap's two stages). Stage U therefore always has room and never holds an event or skips a rule,
which meets rule 9. The price is that a stalled w_fetch or work port holds up every event of the
slice, returns and releases included, once its queue is full. The neighbours must therefore not
make their fetch or work acceptance wait for the block to take a return or a completion
(Interface, section Requirements on the neighbours).

The RTL keeps releases in a thirteen-entry queue, deep enough for every release that can be owed
at once: each owed release belongs to a hand-off request (four), the hand-off read in flight (one)
or a parked or replayed event (eight). Stage T takes a ready replay before a release and admits an
event only with hand-off room, so the count never exceeds that sum, the queue's own assertion
(release_room) holds it in every simulation, and the hand-off unit never waits for the queue. This
is not the form of rule 10 that the message model checked (pending flags taken in any order), and
no model covers the fixed pick order or the bounded release queue.

The slice takes at most one return every second cycle, because its ret_ready is registered and is
never high in two consecutive cycles.

Fetch and hand-off
~~~~~~~~~~~~~~~~~~

Stage U (or the swap merge) decides at most one fetch and one hand-off after each event, by the
rules in Interface, section Ring behaviour. It decides a fetch only while fetch_enable is 1. The
fetch and hand-off queues keep a count of their free entries, and stage T admits an event only
while both counts cover it, so every decision is exact in the cycle it is made. The fetch address
is base + 16 x index, modulo 2^64. The hand-off unit reads the slot from u_desc, sends the work
item on work0\_ for a transmit ring or work1\_ for a receive ring, and raises the release event
after the read.

Context access
~~~~~~~~~~~~~~

A context access reaches the slice as a read request (one beat) or a write of eight beats, words
0 to 7 in order, which commits after word 7. The access then goes through three steps:

1. Drain. The slice stops taking events (ev_ready low) and waits until its event, return, release
   and replay queues, stages T and U, the swap pipeline, the scoreboard and the hand-off request
   queue are empty. Returns and releases keep flowing, so that no ring waits on itself.
2. Hold. The slice holds returns in their input register and waits one more quiet cycle, so that
   neither the tags nor the outstanding record can change under the access.
3. Access. The slice reads or writes the ring's context directly, in its cache entry when the ring
   is resident and in the SRAM otherwise, and then reopens.

Because the hand-off queue is drained, no slot is in state 3 when the access is served, and a
release never meets a slot that a write has cleared.

A write takes every field from the data except the slot states and stale bits, which come from the
prefetch unit's outstanding record. A slot with a fetch outstanding stays in state 1 and becomes
stale, and the other slot goes to state 0 with its stale bit clear. A write answers with one
response after it commits. A read answers with eight responses, words 0 to 7 in order, on
consecutive cycles or not.

The top hands an access to the slice only after every event accepted before the CTX_CMD write has
entered that slice: doorbells and completions its event input, and returns its return input. Each
kind has a count of its own for each slice in the top, from the port that took it to the credit
that the slice gives back. Events accepted while the access is in flight may fall on either
side of it.

Slice ports
~~~~~~~~~~~

Every output is driven by a flop next to its pin, and every input goes straight into a flop. The
ready inputs fetch_ready, work0_ready and work1_ready also drive the enables of the output and skid
registers that they pace, so that a stream moves an item in every cycle in which ready is high,
without bubbles. The slice has no asynchronous input besides its clock.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - port
     - dir
     - width
     - fields
   * - clk
     - in
     - 1
     - slice clock, gated in the top
   * - rst
     - in
     - 1
     - synchronous reset, active high, from the power sequencer
   * - ev_valid, ev_ready, ev_data
     - in, out, in
     - 1, 1, 33
     - [15:0] index, [23:16] credits, [30:24] ring {direction, HopID[8:3]}, [31] kind (0
       doorbell, 1 completion), [32] reserved, ignored
   * - ev_idle
     - out
     - 1
     - 1 when queues, pipeline, swaps, prefetch, hand-off and context access are all empty
   * - ret_valid, ret_ready, ret_data
     - in, out, in
     - 1, 1, 136
     - [127:0] descriptor, [128] slot, [135:129] ring
   * - fetch_valid, fetch_ready, fetch_data
     - out, in, out
     - 1, 1, 72
     - [63:0] address, [64] slot, [71:65] ring
   * - fetch_enable
     - in
     - 1
     - 0 during the power-down drain: no new fetch decisions
   * - work0_valid, work0_ready, work0_data
     - out, in, out
     - 1, 1, 182
     - transmit rings: [127:0] descriptor, [143:128] index, [159:144] start-of-frame mask,
       [175:160] end-of-frame mask, [181:176] HopID[8:3]
   * - work1_valid, work1_ready, work1_data
     - out, in, out
     - 1, 1, 182
     - receive rings, fields as work0_data
   * - cfg_req_valid, cfg_req_ready, cfg_req_data
     - in, out, in
     - 1, 1, 44
     - [31:0] write data, [34:32] word, [41:35] ring, [42] operation (0 read request, 1 write
       beat), [43] reserved 0
   * - cfg_resp_valid, cfg_resp_data
     - out, out
     - 1, 36
     - [31:0] read data, [34:32] word, [35] kind (0 write done, 1 read data), with no ready
       because the top always takes responses
   * - bist_sel, bist_start
     - in, in
     - 1, 1
     - SRAMs to the BIST engine, start pulse
   * - bist_done, bist_fail
     - out, out
     - 1, 3
     - done, and a fail bit for each memory m (0 u_ctx_tx, 1 u_ctx_rx, 2 u_desc)
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 4, 4
     - four chains, outputs tied to 0 in RTL and stitched after placement

Stage U timing
~~~~~~~~~~~~~~

Stage U is the slice's longest path. The clock period is 833 ps and the setup uncertainty 25 ps,
which leaves 808 ps. With RVT cells at SS the path was estimated at about 900 ps. In the kit's SS
Liberty a NAND2 at a mid-table load takes 27 ps in RVT, 22 ps in LVT and 19 ps in SLVT, so LVT
takes about 19% off the gate delay and brings the path to about 730 ps. Wire delay does not scale
with the flavour, so that estimate is optimistic. Synthesis therefore offers LVT and SLVT besides
RVT, within the specification's share of 32% of cells. One-hot selects and compares made a cycle
early keep the path shallow. The SRAM read path (218 ps clock to output, 50 ps setup) rests on a
typical-only SRAM model, so its margin is an estimate.

As built, stage U takes the compares that its rules need from its registered inputs, in parallel
with the event, so its depth is one adder and a few selects. The routed slice meets 833 ps with
93% of its cells RVT, 5% LVT and 1.9% SLVT, and sign-off's worst setup slack at SS is +28 ps. That
path is not in stage U. It runs from work0_ready through five gates to the work output register,
the ready-to-enable path of Slice ports.

Top
---

=================  ===============  ==============================================================
unit               module           job
=================  ===============  ==============================================================
host interface     rcm_host_if      west ports, doorbell decode, return routing, fetch output
spine stop         rcm_spine_stop   one a column (u_stop0 to u_stop3): event merge for its two
                                    slices, pipeline registers, fetch and work merge points
work merge         rcm_work_merge   merges the slices' work into the two engines, an equal share a
                                    slice
DMA interface      rcm_dma_if       east ports
register file      rcm_regs         AXI4-Lite slave on axi_clk, registers and context window
BIST control       rcm_bist_ctrl    starts the slices' engines from BIST_CTRL, gathers BIST_STATUS
power sequencer    rcm_power_seq    regulator handshake, slice clock enable, isolation, slice reset
clamps             rcm_iso_clamp    one a slice: an AND gate on every slice output
clock divider      rcm_clock_div    axi_clk and n_axi_clk from two clock gates on clk
reset sync         rcm_reset_sync,  reset and power-good synchronizers
                   rcm_sync
=================  ===============  ==============================================================

Column c (0 west to 3 east) holds slice 2c in the bottom row and slice 2c+1, mirrored (MX), in the
top row. The merges are chains along the spine with one register stop a column, except the fetch
chain, which is registered every second column to keep the latency budget. To give every slice an
equal share, a stop weights its upstream input by the number of slices behind it. Engine 0 takes
transmit work and returns transmit completions, and engine 1 does the same for receive rings. The
HopID in a fetch tag or work item is the slice's HopID[8:3] with the slice number as bits [2:0].

The top counts the fetches that are outstanding, up with every fetch that w_fetch accepts and down
with every return that w_ret accepts, forwarded or discarded, never below zero. The power-down
drain waits for this count to reach zero.

The top's own logic synthesizes to 26,147 cells, 10,347 of them registers, against the estimate
of 30,000.

Interfaces
----------

Every port, payload format, register and the visible ring behaviour are specified in Interface.
This table gives the groups and their outside budgets.

================  ========  ==================================================  ============  ========
interface         prefix    ports                                               clock         outside
================  ========  ==================================================  ============  ========
host fabric       w\_       w_db (32-bit in), w_fetch (96-bit out),             clk           50%
                            w_ret (144-bit in), valid and ready each
DMA engines       e\_       e_work0 and e_work1 (192-bit out), e_cpl0 and        clk           40%
                            e_cpl1 (64-bit in)
registers         n_axi\_   AXI4-Lite, 32-bit data, 16-bit address,             n_axi_clk     45%
                            n_axi_clk out, n_axi_aresetn in
regulator         n_pwr\_   n_pwr_req out, n_pwr_good in                        asynchronous  bounded
                                                                                              delay
clock and test              clk, rst_n, scan_en, scan_mode, scan_in[37:0],      clk           50%
                            scan_out[37:0]
================  ========  ==================================================  ============  ========

Clocks, resets and modes
------------------------

=========  ========================================  ========  ================================
clock      source                                    period    use
=========  ========================================  ========  ================================
clk        port clk, mid-west                        0.833 ns  core and slices (10 ns in shift)
axi_clk    clock gate u_clock_div.u_divider, every   1.667 ns  register file, AXI4-Lite
           second clk pulse
n_axi_clk  clock gate u_clock_div.u_forward, to the  1.667 ns  forwarded to the AXI master
           output port n_axi_clk
=========  ========================================  ========  ================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets and 10% on the
SRAMs, whose Liberty is typical only.

axi_clk is made by a clock gate that passes every second pulse of clk. Its edges are clk's own
edges, and it is high for a quarter of its period, during one high phase of clk. A gate rather
than a divider register keeps the edges of both domains together, in simulation as in the cells.
The gate's enable is a phase flop, which is held while the core is in reset, so axi_clk has no
edges then. The constraints define axi_clk as a generated clock on the gate's output, with edges
1, 2 and 5 of clk, because the tree builder fails on a clock defined at a register's output.
axi_clk is a generated clock of clk, so the paths between them are timed as synchronous paths and
need no synchronizer.

n_axi_clk passes axi_clk through a second gate, which holds it low while rst_n is low and for
eight AXI cycles after. It is defined as a generated clock of axi_clk on the output port
n_axi_clk, and the AXI ports' budgets count from that pin. Both gates take scan_mode as their test
enable, so in scan_mode they pass every pulse and axi_clk and n_axi_clk are clk itself. The shift
mode's constraints therefore define n_axi_clk from the clk port.

=========  ======  ===========================================================
mode       level   case analysis
=========  ======  ===========================================================
func       both    scan_en 0, scan_mode 0, slices on
func_off   top     slices isolated and their clock gated
shift      both    scan_en 1, scan_mode 1, clk at 100 MHz
mbist      both    BIST select 1 (BIST_CTRL bit 1), clk at 1.2 GHz
=========  ======  ===========================================================

Every flop has a synchronous reset or none, because the kit's scan flops have no asynchronous
reset. Each reset is synchronized in its own domain with rcm_sync, and no port accepts a transfer
while the logic behind it is in reset.

rst_n resets the whole block, the clock gates' enables and the AXI domain included, so n_axi_clk
stops while it is low. axi_clk has no edges while the core is in reset, so a synchronously reset
AXI domain would see no reset at all if its own synchronizer had started high. The AXI domain's
reset is therefore made in the clk domain. A counter restarted by the core reset holds the AXI
reset asserted, and n_axi_clk low, for eight AXI cycles (16 clk cycles) after the core reset ends.
The AXI reset is this signal OR the synchronized n_axi_aresetn, and the AXI domain's controls are
masked from the core until the counter has finished.

n_axi_aresetn resets the AXI domain alone, and the core keeps running. A context access that the
core has already taken is finished there, and its response must not answer a later access. A
context-access pending flag in the clk domain, reset only by rst_n, is set when an access is
handed to the core and cleared when its response has come back. After n_axi_aresetn the register
file discards that response, and the AXI ready signals stay low until both resets are released and
the flag is clear.

Power
-----

Domains and clamps
~~~~~~~~~~~~~~~~~~

VDD feeds the top and stays on. VDD_RING feeds every slice and is switched off by the external
regulator when all links sleep. A UPF describes both domains and the isolation. The kit has no
isolation cells, so the clamps are ordinary AND gates in the top, placed beside each slice's pins,
that hold every slice output at 0. Their enable is iso_n OR scan_mode, because the slices are
powered in every test mode and their scan outputs must pass in shift. The slices stay in
synchronous reset until isolation lifts. Release 1.1 adds the rst_n port to the enable, so that the
clamps close as soon as rst_n falls (see Release 1.1).

Scan must not switch the slices off. The sequencer's flops are on scan chains, so in shift the
flop behind n_pwr_req follows the scan data. The n_pwr_req port is therefore that flop OR
scan_mode, and the regulator stays on through every shift and capture.

Sequencer
~~~~~~~~~

The sequencer and the regulator use a four-phase handshake on n_pwr_req and the synchronized
n_pwr_good. The state codes are listed in Interface, section Registers.

=======  ====================================================  ====================================
state    outputs                                               leaves when
=======  ====================================================  ====================================
SLEEP    isolation on and slice reset at once, slice clock     n_pwr_good is seen low: OFF
         stopped 4 cycles and n_pwr_req low 8 cycles after
         SLEEP is entered, then waiting for n_pwr_good low
OFF      as SLEEP, n_pwr_good seen low                         CONTROL bit 1 is 1: WAKE
WAKE     n_pwr_req high                                        n_pwr_good is seen high: CLOCK
CLOCK    slice clock running, isolated, slice reset held       four cycles or more: RELEASE
RELEASE  isolation off, slice reset held                       two cycles or more: ON
ON       slices running                                        CONTROL bit 1 is 0: DRAIN
DRAIN    w_db, e_cpl0, e_cpl1 closed, fetch_enable low, new    all drained: SLEEP
         context accesses refused
=======  ====================================================  ====================================

rst_n puts the sequencer in SLEEP. It then waits for power-good to be low before powering up,
because the regulator may still be on from before the reset. A wake request is never served from
a power-good that has not yet fallen. CLOCK lasts four cycles or more because the slices' reset is
synchronous and needs clock edges.

The drain closes w_db and both completion ports and sets fetch_enable low, so that no new fetch is
decided. It keeps w_ret open, because the outstanding fetches can only come back through it. It
ends when every slice reports ev_idle, the spine stops are empty, the count of outstanding fetches
is zero and no context access is in flight. Only then is iso_n driven low, slice reset asserted,
the slice clock gated and n_pwr_req dropped.

Power-up, reset and BIST all lose the SRAM contents. Event enable (CONTROL bit 0) is cleared by
hardware when power-down or BIST starts and by reset. Outside state ON with event enable 1, w_db
is closed, and while the core is out of reset and the sequencer is not in DRAIN, returns and
completions are accepted and discarded in the top. So no transfer left from before a reset, a power-down or BIST
can reach a reloaded context. Software reloads the contexts and sets event enable only when the
host fabric and the engines hold no transfers from before.

A context access that arrives while the sequencer is in any state but ON, or while the core is in
reset, is answered at once with SLVERR and zero data. DRAIN is included, because back-to-back
accesses would otherwise keep a slice busy and hold the drain off. An access handed to the slices
before DRAIN began finishes normally.

Bumps and IR drop
~~~~~~~~~~~~~~~~~

Supply enters only at bumps on M9 on a 50 um pitch: VDD_RING over the slices and VDD over the
spine, each alternating with VSS. The die of 583.5 x 346.8 um holds 12 x 7 sites. The row on the
spine's axis carries VDD and VSS, and the other six rows carry VDD_RING and VSS. The bump
assignment is generated by script and committed with its generator.

The slice grid has M1 and M2 rails and M5 and M6 straps, and its supply pins are the M6 straps.
The top adds M7 straps and M8 and M9 meshes. For IR analysis each 64x256 SRAM counts 6 mW and each
256x128 5 mW, so each slice carries 17 mW of SRAM power. The specification allows 3% static drop at
1.25 times the power of the cache-thrashing workload. Static drop is linear in current, so that is
2.4% at the workload's power. The levels' drops add, and the budget is shared as 0.4% in the slice
and 2.0% in the top. The top takes the larger share because the VDD_RING current reaches the slices
from bumps that alternate with VSS on a 50 um pitch, while a slice fed over its own M6 straps is
expected to drop about 0.2%.

Floorplan
---------

Slice
~~~~~

The slice holds 4,517 um\ :sup:`2` of SRAM (two 33.25 x 46.8 um context SRAMs and one
16.72 x 84.0 um descriptor SRAM). The outline was sized from the first synthesis at 14 entries,
which had 5,352 um\ :sup:`2` of cells. Placement added 16% (ASAP7 placements add 8 to 24%), to
6,195 um\ :sup:`2` of cells and 69 um\ :sup:`2` of taps. Utilization of 63% after placement
then needs (4,517 + 6,195 + 69) / 0.63 = 17,110 um\ :sup:`2` of core. On the row and site grid
that is a core of 131.22 x 131.22 um (17,219 um\ :sup:`2`, 62.6% full), and a margin of 1.08 um
on every side for the pins and the grid gives an outline of 133.38 x 133.38 um.

The slice as now built has 32,874 cells after synthesis and 38,476 after routing. It fills the
core to 63.1% placed and 64.9% routed, within 3 points of 63%.

The descriptor SRAM sits near the pin edge, because returns and work pass through it. The two
context SRAMs sit at the far corners with their pins (all on one edge of the macro) facing inward.
The cache and the pipelines fill the middle. The pin edge faces the spine and is horizontal. M6
is horizontal and M7 belongs to the top, so the 730 or so signal pins are placed on the vertical
layers M5 and M3, in data-flow order, with the clock pin in the middle of the edge. The M6 straps
carry only the supply pins. The slice routes up to M6.

.. figure:: ../runs/img/slice_routed.png
   :width: 60%

   The routed slice of the signed-off build (commit 8175704, run 029), drawn by ``make images``
   without signal wires. The pin edge is at the top, the descriptor SRAM stands in the middle
   below it, and the two context SRAMs sit in the lower corners. The vertical M5 and horizontal
   M6 supply straps cross the whole slice. The colours over the rows give the cell density in
   4 um squares, and the black areas hold only fill, decap and tap cells.

Top
~~~

Two rows of four slices face a spine at mid-height that holds the top's own logic. Top-row slices
are mirrored (MX), so every slice's pin edge faces the spine. Channels between slices and at the
die edge are 10 um (at most 12), and measure 9.90 to 10.08 um as placed. The spine is 60 um tall
(see below). So the die is 4 x 133.38 + 5 x 10 = 583.52 um wide and 2 x 133.38 + 60 + 2 x 10 =
346.76 um tall, 1.68:1 and 202,300 um\ :sup:`2`.

Over the slices only M7 is free for the top, and it runs vertically, so every east-west wire of the
top runs inside the spine on M2, M4 and M6. The busiest cut is just east of column 0, where the estimate is:

========================================  =====
bus                                       wires
========================================  =====
doorbell events east                      38
completion events west, two engines       76
returns east                              141
fetches west                              77
work east, two engines                    374
context access request and response       89
slice scan chains in and out              64
sequencer, BIST and idle, eight slices    72
total                                     931
========================================  =====

M2, M4 and M6 give about 62 horizontal tracks a micron (seven M2 tracks in each 270 nm cell row,
and pitches of 48 and 64 nm on M4 and M6). After the spine's own cells, rails and straps, the count is
about 27 a micron, or 44%, as free for through-wires. A 30 um spine then gives about 820, too few
for 931, and a 50 um spine about 1,370, so the cut would be 68% full.

The global router found less room than this count. At 50 um the middle of the spine overflowed
its horizontal capacity by about 2,100 tracks, because the top's own nets between its units and
the via stacks down to the slices' pins use the same layers. The spine is therefore 60 um, which
by the count above gives about 1,620 tracks for the 931 wires (57%), and placement spreads the
top's cells along it at a density of 0.3.

The clock pin is in the middle of the west edge, on the spine's axis, with the w\_ ports, rst_n,
scan_en and scan_mode around it on M4 and M6. The e\_ ports are on the east edge, also level with
the spine, where the two work chains end. The n_axi\_ and n_pwr\_ ports are on the north edge on
M7 and are routed down to the register file. The scan ports sit on the die edge beyond their
chains: those of the top-row slices on the north edge, and those of the bottom-row slices and the
top's own six chains on the south edge, all on M7. A chain output taken to the west edge from the
east column would have needed about 470 um of wire within its output budget. The top routes up to
M7, and M8 and M9 carry power.

Clock tree
~~~~~~~~~~

The clock runs along the spine from the mid-west pin to the clock pin of each slice and to the
top's flops. The specification caps insertion delay at 650 ps to every flop, and at 760 ps through
the divider. The east column's clock pins are about 507 um from the west edge. The trunk gets
400 ps and the slice's own tree 250 ps. As built, the slice's tree reaches its flops in 191 to
216 ps at SS, which leaves the trunk about 434 ps. The axi_clk branch passes the divider's clock
gate and may take 110 ps more. Insertion is measured flat, at SS, to every flop of both levels.

Latency
-------

A doorbell that misses must issue its fetch within 13 cycles when there is no contention. The
table follows a doorbell to a slice in the far (east) column.

========================================================================  =========
step                                                                      edge
========================================================================  =========
doorbell accepted into the west input register                            0
routed at the spine's west end                                            1
spine stop of the slice's column, about 500 um east                       2
slice event input register                                                3
stage T finds the miss, the empty queue bypassed                          4
context SRAM samples the address                                          5
read data registered into stage U                                         6
event merged, entry filled, fetch request in the slice's output register  7
fetch chain, registered every second column                               8, 9
w_fetch valid                                                             10
========================================================================  =========

That leaves 3 cycles spare. A register stop in every column of the fetch chain would cost two of
them, and a queue without its bypass a third. Inside the slice the miss takes exactly four cycles,
from the event input register to the fetch output register. The testbench measures the far column.

Test
----

Scan
~~~~

Every flop is a scan flop, and every clock gate is an ICG whose test enable is scan_en, except the
two AXI clock gates, whose test enable is scan_mode (see Clocks, resets and modes). Chains stay
within one clock and one power domain, are balanced within one flop at each level, and are stitched
in placement order after global placement, as DFT Scan Chain Design describes. No chain ends on the
first stage of a synchronizer.

Each slice has four chains (scan_in[3:0] to scan_out[3:0]), which reach the top's ports as bits
4s + c, through the clamps. The top has six chains of its own (bits 37:32). axi_clk is clk itself
in scan_mode, so the top's axi_clk flops share the top's chains, with a lockup latch where a chain
passes between the two branches. A chain of the roughly 900 axi_clk flops alone could not be
balanced within one flop against the others.

Top chains must be no longer than slice chains. The slice has about 10,070 scan flops, so its four
chains are about 2,517 long. The top has 10,347 registers of its own, about as many as a slice, so it
needs more chains than a slice. With four, a top chain would be about 2,590 long. With six it is
1,724 or 1,725, which the stitched top shows. At 100 MHz a slice chain shifts in about 25.2 us.

Memory BIST
~~~~~~~~~~~

Every slice has a March C- engine (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) that
tests its three SRAMs in parallel at 1.2 GHz with solid backgrounds. BIST_CTRL starts all eight
engines, and BIST_STATUS gathers done and a fail bit for each of the 24 SRAMs. BIST is shown on the
final netlist, together with a run in which an SRAM model carries a stuck bit and BIST reports it.

While BIST_CTRL select is 1 the engines own the SRAMs, and each slice holds everything around them
in reset from the same clk edge: the event queues, the cache, the scoreboard, the swap, prefetch
and hand-off units with their records and queues. Its ev_ready and ret_ready stay high meanwhile,
so every event and return still in the spine is taken and dropped, and no fetch or work item leaves
the slice. A fetch or work item that the top had taken from a slice before that edge still leaves,
with the descriptor that was returned for it. The configuration port and the BIST engine keep
running. Software writes select 0 only after BIST_STATUS shows done, and then reloads every
context.

Sign-off
--------

Each level is signed off by the signoff command against its locked limits (rcm_slice and rcm_top).
The testbench prints three figures that the limits bound.

=========================  ============  =============================================
figure                     bound         run
=========================  ============  =============================================
hit_events_per_kcycle      1000 or more  events to resident rings of slice 0
swaps_per_kcycle           500 or more   missing events to slice 0, sustained
miss_fetch_cycles          13 or less    a missing doorbell to an east-column ring
=========================  ============  =============================================

A rate counts over a window that opens at the first counted event and closes at the last, both
cycles included, so one event a cycle reads exactly 1000.

The project's own scripts cover what the command does not measure: a scan shift simulation through
every chain of both levels, a four-state simulation with no unknown control output after reset,
flat timing across the hierarchy, the slices-off netlist simulation, BIST on the final netlist,
slice utilization, top channels, the SLVT share, insertion delay, and the IR drop summed over the
levels. A check in CI holds the placed design and the flow's settings to the floorplan and scan
targets.

Flat timing judges every path between registers and macros across both levels, in every mode at
SS and FF. The top's port budgets count from the mean clock arrival at the registers, and in a
flat session that mean takes in the slices' flops too; the port paths are therefore reported
there but judged by the top's own sign-off run, where the budgets are defined.

Release 1.1: reset isolation ECO
--------------------------------

Release 1.1 changes one term in the enable of every clamp. The slices, their layout and their
sign-off stay those of release 1.0, and the top's change is made as an ECO on its routed 1.0
database.

Reason
~~~~~~

In release 1.0 the clamps close only when the sequencer's iso_n register falls. The sequencer sees
the synchronized reset, so iso_n falls at the 4th clk edge after rst_n falls, while n_pwr_req falls
at once through its gate on rst_n. The regulator may therefore switch VDD_RING off while the clamps
still pass. If clk is stopped while rst_n is low, the clamps never close at all, and the always-on
logic reads the outputs of unpowered slices. Release 1.0 therefore asks the integration to keep clk
running in reset and to hold VDD_RING up for some nanoseconds after n_pwr_req falls, and lists this
as a known limit.

Change
~~~~~~

The enable of each clamp u_clamp0 to u_clamp7 becomes::

    pass = (iso_n AND rst_n) OR scan_mode

rst_n is the raw port, not the synchronized reset. The clamps now close as soon as rst_n falls, with
no clock edge, within the delay of rst_n's repeaters, the gates in front of pass and the tree of the
pass net. In scan_mode the clamps still pass, so scan shift and BIST with scan_mode high behave as
in release 1.0, and func_off keeps iso_n at 0. The release of rst_n cannot reopen the clamps,
because iso_n is 0 by then under the clock rule below. n_pwr_req already falls with rst_n and is
unchanged.

Clock rule
~~~~~~~~~~

clk may stop while rst_n is low. At least eight rising clk edges must occur with rst_n low before
rst_n rises, after power-on too. Part of the old rule stays, because iso_n and the sequencer are
reset only by the synchronized reset, which needs clk edges to get through the synchronizer. If
rst_n rose after fewer than four edges, iso_n would still be 1, so the clamps would reopen onto
slices that the regulator may already have switched off, and the top would leave reset with its
sequencer still in ON. Eight edges is the hold time that release 1.0 already asks for, twice the
four that reach iso_n and the sequencer.

Regulator hold
~~~~~~~~~~~~~~

The far clamps close some hundreds of picoseconds after rst_n falls, and n_pwr_req falls after its
own gate and wire. Nothing orders the two. The regulator must therefore keep VDD_RING up for one
clk period (833 ps) after n_pwr_req falls. One period is the bound that the constraints set on both
paths from rst_n, to n_pwr_req and to the clamps, and n_pwr_req cannot fall before rst_n, so every
clamp is closed within the hold. This replaces release 1.0's wait until the 4th clk edge.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The ECO keeps the frozen design intact. Release 1.0's RTL and testbench are locked, and its
constraints, flow scripts and make rules stay as they are, so ``make`` still rebuilds the 1.0
databases byte for byte. Every source change is a patch under ``eco/reset_isolation/``: the RTL
(rcm_iso_clamp takes rst_n), the UPF's description of the enable, the ECO's constraints and the
testbench's change. ``make eco-copy`` applies them to copies of rtl, tb, upf and constraints in
``build/eco/reset_isolation/``, and the ECO reads only those copies.

The physical change is a scripted stage on the routed 1.0 top database. In each clamp a 2-input
AND gate is placed ahead of the pass gate's iso_n input and takes iso_n and rst_n. It is sized so
that the iso_n path keeps its slack. rst_n gets a repeater chain of its own along the spine to the
eight clamps. The routed top has no free sites, because fill and decap cells fill every gap. Each
new cell therefore replaces only the fill and decap cells under it, found by query at its location,
and only those gaps are filled again. No other placed cell moves, and only the new and touched nets
are routed again. The clock tree, the pins, the outline and every other placed cell stay as they
are. The stage writes the ECO database to ``build/rcm_top_eco/out``.

Release 1.1 is the slice of release 1.0 with the ECO top, and its hand-off views come from the ECO
database (Hand-off views, section Release 1.1).

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The new paths run from rst_n through its repeaters, the new AND gates, the pass gates and the pass
nets' trees to the clamp gates, and from there to the registers behind them and to scan_out[31:0].
The existing bound on rst_n covers them: a maximum delay of one period, ignoring clock latency, with
no hold check. The comment on that bound in the ECO's constraints says that rst_n now reaches the
clamps as well as the synchronizer.

The tightest of these paths ends at scan_out. The slice scan outputs reach scan_out[31:0] through
the clamps, and in func, func_off and mbist scan_out keeps its 50% output delay, so the path from
rst_n has only 416 ps of the period left. The repeater chain is sized for it, and the ECO stage
reports the rst_n paths at SS in func, func_off and mbist before sign-off. If the path to scan_out
still misses, it gets a bound of its own from rst_n to scan_out in the modes with scan_mode at 0,
with its written reason: scan_out is read only in shift, where scan_mode holds pass at 1. It never
becomes a full false path, since an asynchronous input keeps a bound.

It did not miss. The chain is four BUFx12f, one beside the pin and one at each of the three groups
of pass gates (x = 143, 248 and 319 to 346 um), with the long hops on M6, and each clamp's new gate
is an AND2x2 beside its pass gate. At SS rst_n reaches the far pass nets at 232 ps and scan_out at
372 ps, 44 ps inside the bound, and the slowest register behind the clamps at 784 ps of its 806
(run 043). Those register paths are now the slowest of the top in func and mbist, at +27.0 ps by
sign-off against release 1.0's worst of +28.1 ps. A single hop of 190 um in place of the middle
repeater was 8 ps slower.

Reset crossing through the clamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rst_n is a reset crossing, which may reach only synchronizer chains. After the ECO it also reaches
registers through the clamps: the spine stops, the DMA and host ports behind them, slices_idle, the
context access response and the BIST status, and through the spine's ready logic the slices' ready
inputs and the port clock gates' enables. The clamps close asynchronously, but the synchronized
reset clears the valid, credit and state registers among them by the 4th edge, before anything
reads them, and the data registers without reset are read only behind those valid bits. The
release of rst_n cannot move pass, because iso_n is then 0. The ECO's sign-off configuration lists this crossing as an entry of its
own, ahead of the reset entry, with those registers and this reason. A four-state test holds the
reason: rst_n falls in mid-traffic at several phases of the clk cycle, and nothing captured in
edges 1 to 3 survives the reset.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/rcm_top_reset_isolation.toml``. It includes
the same locked limits as the top and points its design at the patched copy. Its ``[frozen]`` table
names the routed 1.0 top as the start and keeps the ports, pins, pin order, outline, placement and
clock tree. Sign-off leaves fill out of that comparison and fails an ``except`` name that matches
no change, so the fill and decap cells that the new cells replace are listed in the ECO's report
(``build/rcm_top_eco/reports/removed_cells.txt``, 17 cells) and not in the table. The configuration
sets its own goals, counted without fill: 12 cells added, none moved, removed or resized, 16 nets
routed again, and setup and hold slack within 2 ps and 0.1 ps of release 1.0's sign-off, since the
rst_n paths above are now the slowest.

The ECO netlist also gets the project's own checks. A four-state run from power-on with clk still
must see every clamp output at 0 while rst_n is low, and it fails on the 1.0 netlist. A reset in
mid-traffic with clk stopped right after must see every clamp output fall without a clock edge and,
eight edges later, a release with no unknown. A release after only two edges must fail. The ECO's
testbench checks every release of rst_n from the ports: one clk edge after it, n_pwr_req must be 0,
which holds only if iso_n was cleared, since iso_n is set only in the sequencer states that also
request the ring. A bench may not reach inside the design for iso_n itself. The
slices-off, scan shift and BIST simulations, check-upf against the patched UPF, the equivalence
proof against the patched RTL, flat timing with the slices and the hand-off timing check run on the
ECO database as on release 1.0's.

Release 1.2: a 1.4 GHz speed grade
----------------------------------

Release 1.2 adds a second speed grade of the same design, with the core clock at 1.4 GHz at SS
(0.63 V, 100 C), for routers that want more headroom on each link. The grade is release 1.1's
design built again from its RTL, which is rtl/ with the reset isolation patch applied to a copy, so
the clamp enable with rst_n is synthesized rather than added by an ECO. The testbench, modes, port
names, registers, power intent and test structure are those of release 1.1. The grade keeps the
footprint of the 1.2 GHz grade, so the chip's floorplan and package are the same for both.

Its interface timing does change. Every port group is synchronous to clk or to n_axi_clk, and the
locked RTL makes n_axi_clk by dividing clk by two. The host fabric and the DMA engines must
therefore run at 1.4 GHz and the AXI4-Lite master at 700 MHz, with less time outside the block on
every port (see Port budgets). The 1.2 GHz grade stays release 1.1 (commit b0feef1), built and
signed off as before.

=================================  =================================  ==============================
item                               1.2 GHz grade (release 1.1)        1.4 GHz grade
=================================  =================================  ==============================
sign-off configurations            rcm_slice,                         rcm_slice_1400, rcm_top_1400
                                   rcm_top_reset_isolation
specification's limits             rcm_slice.limits.toml,             rcm_slice_1400.limits.toml,
                                   rcm_top.limits.toml                rcm_top_1400.limits.toml
build folders                      build/rcm_slice, build/rcm_top,    build/rcm_slice_1400,
                                   build/rcm_top_eco                  build/rcm_top_1400
constraints of the modes at speed  constraints/, the top's from       constraints/1400
                                   the ECO's patched copy
constraints of shift               rcm_slice_shift.sdc and the        the same files
                                   patched rcm_top_shift.sdc
hand-off views                     build/handoff                      build/handoff_1400
clk in func, func_off and mbist    833 ps (1.2 GHz)                   714 ps (1.4 GHz)
axi_clk and n_axi_clk (clk / 2)    1.667 ns (600 MHz)                 1.428 ns (700 MHz)
clk in shift                       10 ns                              10 ns
uncertainty, setup and hold        25 and 8 ps                        25 and 8 ps
SRAM power for IR                  6.0 mW (64x256), 5.0 mW            7.0 mW (64x256), 5.84 mW
                                   (256x128)                          (256x128)
VDD_RING hold after n_pwr_req      833 ps                             714 ps
=================================  =================================  ==============================

What does not change
~~~~~~~~~~~~~~~~~~~~

Setup uncertainty stays 25 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets and 10% on
the SRAMs. The port budgets stay the same shares of the period: 50% outside on the west ports, 40%
on the east ports, 45% of n_axi_clk's period on the north ports and 50% on every other port, and
the slice's own 60%. The insertion cap stays 650 ps, and 760 ps through the divider, because the
host fabric and the DMA engines are balanced to it in picoseconds, not as a share of the period.
SLVT stays at most 32% of cells. The IR target and its split between the levels, the cell
ceilings, the outline goals and the bench's figures per kcycle are the same. The bench counts in
cycles, so the 13 cycles from a missing doorbell to its fetch take 9.3 ns at 1.4 GHz where they
took 10.8 ns.

Footprint
~~~~~~~~~

The grade is a drop-in for the 1.2 GHz grade in the chip's floorplan and package. Both levels keep
their outlines (the slice 133.38 x 133.38 um, the die 583.52 x 346.76 um), the shape, layer,
position and order of every pin, the bumps, the placement of the SRAMs inside the slice and the
placement of the slices inside the top. The grade's flow settings include those of the 1.2 GHz
levels, so the same floorplan, pin, bump and grid scripts build both.

Sign-off holds the outline and the pins. The ``[frozen]`` table of each of the grade's
configurations starts from the 1.2 GHz grade's routed DEF (build/rcm_slice/out/rcm_slice.def for
the slice, release 1.1's ECO top build/rcm_top_eco/out/rcm_top.def for the top) and keeps ports,
pins, pin order and outline. Those keeps do not cover the locations of the SRAMs and the slices, so
the project's floorplan check holds every SRAM and every slice of the grade to the location and
orientation that it has in the 1.2 GHz grade. The grade's bump assignment and pin orders must
equal the committed copies, as for the 1.2 GHz grade. Inside the outline the cells, the clock
trees, the routing and the top's grid straps may differ between the grades.

Port budgets
~~~~~~~~~~~~

Each port group keeps the same share of its clock's period outside the block, so its time in
picoseconds falls with the period on both sides of the pin. The outside time is the maximum input
or output delay at the pin. The inside time is the rest of the period, and the 25 ps of setup
uncertainty still come off it. n_axi_clk's period is 2 x 833 = 1,666 ps at 1.2 GHz and
2 x 714 = 1,428 ps at 1.4 GHz. In ps:

=====================  =====  ====================  ========  ====================  ========
ports                  share  outside at 1.2 GHz    inside    outside at 1.4 GHz    inside
=====================  =====  ====================  ========  ====================  ========
west (w\_)             50%    0.50 x 833 = 416.5    416.5     0.50 x 714 = 357.0    357.0
east (e\_)             40%    0.40 x 833 = 333.2    499.8     0.40 x 714 = 285.6    428.4
north (n_axi\_)        45%    0.45 x 1,666 = 749.7  916.3     0.45 x 1,428 = 642.6  785.4
scan ports             50%    0.50 x 833 = 416.5    416.5     0.50 x 714 = 357.0    357.0
rcm_slice, every port  60%    0.60 x 833 = 499.8    333.2     0.60 x 714 = 428.4    285.6
=====================  =====  ====================  ========  ====================  ========

Every other port of the top has 50% as well. Those are the scan ports (scan_in, scan_out, scan_en
and scan_mode), since rst_n, n_axi_aresetn, n_pwr_req and n_pwr_good have zero delay and bounds of
their own instead. In shift every group of the top has 50% of 10 ns, 5,000 ps on each side, at
both grades.

The neighbours lose time as the block does. An AXI master that uses 700 ps of the 749.7 ps at
600 MHz misses by 57 ps at 700 MHz, and a host fabric port that launched its doorbell 400 ps
after the edge no longer fits in 357 ps.

The slice's budget is the project's own, not the specification's, and scales with the period.
Every slice port is registered beside its pin and the top's spine register sits at most one channel
away, so the slice keeps 40% of the period for its pin-to-register wire and the top takes 60% for
its clamps and the channel.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade met 833 ps with 93% of the slice's cells RVT, and SLVT was 3.8% of the cells of
all levels, so most of the speed can come from the cells. In the kit's SS Liberty a NAND2 at mid
load takes 27 ps in RVT, 22 ps in LVT and 19 ps in SLVT. The slice's worst internal path, from
u_event_update.live to the live_q registers of u_ring_cache, takes 703 ps from the launch clock
pin to D. It passes a ripple of eight full-adder cells, a compare and a select that drives 14
loads at a 139 ps slew, and its capture clock arrives 35 ps before its launch clock. At 714 ps it
has about 606 ps, so it must become about 97 ps (14%) faster. LVT takes about 19% off a gate but
nothing off the wires between gates.

The levers are taken in this order:

1. Threshold swaps: LVT in place of RVT wherever the slack is short, and SLVT where LVT is not
   enough, within the 32% share. They cost no area (see Area).
2. A faster adder structure from synthesis in place of the ripple.
3. Sizing and buffering of the high-fanout selects, such as the one with 14 loads.
4. Useful skew on the cache entries.

The RTL is not changed for the grade, and rtl/ and tb/ stay locked. At the top, the spine's
stop-to-stop paths and the east work merge are the other paths to watch, because their wires do
not speed up with the cells. The stops stand one a column, about 146 um apart.

Reset paths
~~~~~~~~~~~

Every path from rst_n keeps its bound of one period, a maximum delay that ignores clock latency
and has no hold check, as in release 1.1. The registers behind the clamps had 806 ps of it at
833 ps and have 806 - 119 = 687 ps at 714 ps. In release 1.1 the slowest of them, a spine stop
register in the east column, is reached in 784 ps: 232 ps from the pin to the far pass nets and
552 ps from there through the clamps and the merges. That is 784 - 687 = 97 ps too slow at 714 ps.

Rebuilding rst_n's buffering alone cannot find 97 ps. The pin stays at the west end of the spine,
and the far pass gates are 346 um away. A repeated M6 wire costs about 0.46 ps/um, so the wire
alone takes 346 x 0.46 = 159 ps, and with the repeaters and the reset gate in front of each pass
net rst_n needs about 180 ps to the far pass nets however it is buffered. The budget is therefore
split in two:

============================================  ============  =============
segment                                       release 1.1   1.4 GHz grade
============================================  ============  =============
rst_n pin to the far pass nets                232 ps        about 180 ps
pass nets through clamps and merges to stops  552 ps        about 505 ps
whole path, against the bound                 784 of 806    685 of 687
============================================  ============  =============

The rebuilt repeater chain gives 232 - 180 = 52 ps, and the clamp-to-stop logic must give the
other 552 - 505 = 47 ps. It is the first place for faster cells. The flow builds rst_n's repeaters
from the synthesized netlist, since the grade has no ECO stage. The same clamp-to-stop logic
carries the slice outputs on their functional paths, which lose the whole 119 ps as well.

The regulator's hold follows the period. One period bounds both n_pwr_req and the paths to the
clamps, so the regulator must keep VDD_RING up for 714 ps after n_pwr_req falls in this grade (see
Regulator hold).

scan_out
~~~~~~~~

scan_out keeps its 50% output delay in every mode, so in func, func_off and mbist it has 357 ps
inside the block, 59.5 ps less than before. Two paths end there. rst_n reaches scan_out[26] in
372 ps in release 1.1, 15 ps more than 357 ps. The path from a slice's last scan flop through its
clamp to scan_out met flat timing by 44 ps at 833 ps, which becomes 44 - 59.5 = about -15 ps at
714 ps. Both paths also hold the hold buffers that keep port hold at FF at about +6 ps, and a
buffer taken out for setup at SS gives up roughly half its delay of hold margin at FF.

Both paths are reported at SS and FF from the first placement and are closed by faster cells and
the pin-side buffering first. Only if they still miss may they get, in the modes where scan_mode is
0, a setup bound of their own with its written reason: scan_out is read only in shift, where
scan_mode holds every clamp open. Their hold check stays, and neither becomes a full false path.

Area
~~~~

The slice's outline is fixed, and its utilization target stays 63% within the project's band of
3 points (60 to 66%). It is a pass or fail figure of the grade after placement and on the routed
slice, measured as for release 1.1. The core is 131.22 x 131.22 = 17,219 um\ :sup:`2`, and
release 1.1's slice leaves this room:

=============  ===========  ======================  ================================
slice          utilization  area used (um2)         left below 66% (um2)
=============  ===========  ======================  ================================
placed         62.9%        10,831                  17,219 x 3.1% = 534
routed         64.6%        11,123                  17,219 x 1.4% = 241
=============  ===========  ======================  ================================

About 240 um\ :sup:`2` are left on the routed slice, the area of some 2,350 BUFx4 cells. Threshold
swaps cost no area, since the kit's R, L and SL cells share their footprints, so the speed comes
from swaps first. Sizing, buffering, the faster adder and hold repair are held to that room. A miss
is listed as pending with its figure. The top's channels stay at most 12 um, as placed.

Power and IR
~~~~~~~~~~~~

Dynamic power rises with the clock, by 1.4 / 1.2 = 1.17, and leakage with the share of LVT and
SLVT cells. The SRAMs' power for IR follows their access rate, so the specification's 6 and 5 mW
become 6 x 1.17 = 7.0 mW and 5 x 1.17 = 5.84 mW (rounded up), and a slice counts
2 x 7.0 + 5.84 = 19.84 mW of SRAM power instead of 17 mW.

The split stays as in section Bumps and IR drop: 0.4% in the slice and 2.0% in the top at the
workload's power, summed and scaled by 1.25 to at most 3%. Release 1.1's drops at the workload's
power, scaled by 1.17 before the new leakage, give:

=========  ===============  ===============  ================  ==============================
supply     slice, 1.2 GHz   top, 1.2 GHz     slice and top,    summed x 1.25, 1.4 GHz
                                             1.4 GHz
=========  ===============  ===============  ================  ==============================
VDD        none             1.32%            none and 1.54%    1.54 x 1.25 = 1.93%
VDD_RING   0.27%            1.67%            0.32% and 1.95%   (0.32 + 1.95) x 1.25 = 2.84%
VSS        0.27%            1.64%            0.32% and 1.92%   (0.32 + 1.92) x 1.25 = 2.80%
=========  ===============  ===============  ================  ==============================

The sums fit 3%, but the top's VDD_RING drop of 1.95% leaves 0.05 points of its 2.0% share before
the leakage grows. The top's grid must therefore gain margin inside the same bumps: wider or
denser M8 straps over the slices, and more via cuts where the spine's M2 to M4 stacks meet the
worst VSS point. The slice keeps about 0.08 points of its 0.4%.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

Each grade has its own sign-off configurations and release runs. The grade's configurations
include its limits, point their designs at the patched copy of release 1.1's RTL, and carry the
``[frozen]`` tables of section Footprint. Every own script runs on the grade's final netlists: scan
shift through every chain, BIST clean and with a stuck bit, the four-state and reset isolation
runs with their bad cases, the slices-off simulation, the equivalence proof against release 1.1's
RTL, check-upf against the patched UPF, flat timing with the slices at 714 ps and 1.428 ns, the
hand-off timing check, and the measured targets (slice utilization placed and routed, channels,
SLVT share, insertion delay and the summed IR drop).

``make signoff`` signs off both grades from a clean checkout, release 1.1's steps first and then
the grade's, and fails on any failure. ``make signoff-1200`` and ``make signoff-1400`` run one
grade alone. ``make handoff`` writes the 1.2 GHz grade's views to build/handoff and the 1.4 GHz
grade's to build/handoff_1400, each with its own SDC and the patched UPF (Hand-off views, section
Release 1.2).

The period is not relaxed. If three different, well-founded implementation attempts cannot close
714 ps, the failing path is recorded with its report and the grade's period stays listed in
signoff/pending with the best period reached and its cause. Hand-off then goes on from the best
routed database, and the README says that the grade is not signed off. A pipeline change would be
a new RTL release with a review of its own.

Results
~~~~~~~

- 714 ps closed at both levels; nothing of the grade is pending. The slice closed at its first
  build by threshold swaps alone (34,445 cells synthesized, 9.3% SLVT, 63.4% placed and 65.1%
  routed), so the adder structure, select buffering and useful skew were not needed (run 049). Its
  whole sign-off passed with setup +10.1 ps and hold +9.4 ps (run 050).
- The top took nine attempts, each judged on its routed layout and by sign-off's slack check where
  the flow's figure was near zero: the router's repair settings for area against period, the
  scan_in ports timed at speed, larger repair margins, more hold on the AXI outputs, a threshold-swap
  ECO stage on the final database, and one more M4 pair along each edge of the spine (run 049). Its
  whole sign-off passed with setup +2.1 ps and hold +5.8 ps, 388.29 mW at TT and 20.3% SLVT (run
  051).
- rst_n reaches the farthest pass net in 194.7 ps and the registers behind the clamps with +74.2 ps
  of the one-period bound; scan_out is reached from rst_n with +39.5 ps and from the slices' scan
  flops with +1.5 ps, so those paths needed no bound of their own (run 049, make
  reset-timing-1400).
- The top's static drop at 1.17 times the power: 1.60% VDD, 1.95% VDD_RING and 1.92% VSS, from
  2.23%, 1.95% and 2.68% before the grid's new M4 pairs; summed with the slice's 0.32% and scaled
  by 1.25: 2.00%, 2.84% and 2.79% (runs 049 and 053).
- ``make signoff`` on a clean clone signed off both grades (run 053).

Release 1.3: revision A of the 1.2 GHz grade
--------------------------------------------

Release 1.3 gives the 1.2 GHz grade spare cells at both levels, a layout revision in the ID
register, and a reset that asserts with no clock, in two steps as a chip is built: a base, A0, made
on all layers, and A1, which changes metal only. Release 1.3 is A0's slice with A1's top. Releases
1.1 and 1.2 build and sign off as before (``make signoff-1.1``, ``make signoff-1.2``); the 1.4 GHz
grade keeps release 1.2's function and ID 0x52434D01.

=================================  =================================  ==============================
item                               A0 (base)                          A1 (metal-only, on A0)
=================================  =================================  ==============================
function                           release 1.1's, and the revision    A0's, with the reset fix
                                   field
ID register                        0x52434DA0                         0x52434DA1
sign-off configurations            rcm_slice_a0, rcm_top_a0           rcm_top_a1 (A0's slice)
specification's limits             rcm_slice.limits.toml,             rcm_top.limits.toml
                                   rcm_top.limits.toml (unchanged)
build folders                      build/rcm_slice_a0,                build/rcm_top_a1
                                   build/rcm_top_a0
patches on release 1.1's copies    eco/revision_id/                   eco/revision_id/, then
                                                                      eco/async_reset/
[frozen] start                     release 1.1's routed slice and     A0's routed top
                                   ECO top
[frozen] keep                      ports, pins, pin_order, outline    base_layers, ports, pins,
                                                                      pin_order, outline, and no
                                                                      cell added, removed, resized
                                                                      or moved
=================================  =================================  ==============================

A0
~~

A0 is release 1.1's RTL (``rtl/`` with the reset isolation patch) with the revision field
(``eco/revision_id/``), synthesized at 833 ps and built in release 1.1's footprint by the levels
``rcm_slice_a0`` and ``rcm_top_a0`` (``flow/revision_a.mk``), whose settings include release 1.1's.

- **Revision field.** ID[7:0] comes from eight instances ``u_revision0`` to ``u_revision7`` of a
  one-bit module that synthesis keeps whole, so each bit is a net of its own driven by its own tie
  cell. The flow keeps those ties and their nets from its tie repair (the footprint hook), and the
  placement hook puts a tie of the other value, ``u_revisionN_other``, beside each, on a net of its
  own; a metal change swaps the two nets.
- **Spare groups** (``flow/scripts/spares.tcl``), inserted after global placement and scan
  stitching, before the clock tree, as netlist cells held from resizing: two INVx2, two BUFx2, two
  NAND2x1, two NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2, AO22x1, XOR2x1, DFFHQNx1, DFFASRHQNx1 and a
  tie-high and tie-low, LVT; the group beside each reset synchronizer holds three SLVT
  DFFASRHQNx1 side by side. Inputs are tied to the group's own ties (D and the flops' data low,
  SETN and RESETN high), outputs are open, and the flops' CLK is the level's ungated clk, so the
  tree takes them as sinks. Groups stand at the places the plan names (the top's two reset
  synchronizers, the clock divider, the sequencer, the west and east port registers and each clamp),
  then on a 33 um grid (the slice's over its core, the top's in two rows 15 um inside the spine's
  edges), moved off macro outlines, and wherever a standard cell would lie more than 22 um (slice)
  or 23 um (top) from a group after global placement. The spares join no chain.
- **Room for A1**, as flow constraints (``constraints/revision_a/rcm_top_a0_flow.sdc``): 200 ps of
  setup margin from the core reset register through reset's tree; 180 ps from the synchronizer's
  last stage (reset_next), since A1 puts a set arc, a NOR2 and an AO21 there; 65 ps more output
  delay on the seven stream handshakes and on the two clock gates' enables (the slowest AND function
  of a group at SS, AO22x1 in LVT at 20 ps slew and 5.76 fF, takes 55 ps by the kit's Liberty, and
  10 ps more is for its wire); rst_n to the synchronizer's first stage within 150 ps, where A1's
  flops take it; and 15 ps more input delay on the slices' scan_in ports, which sign-off read 4.6 ps
  short of the flow. ``make margins-a0`` reports each at SS on A0's final database.

A1
~~

A1 is A0's routed top changed by ``flow/scripts/a1/top_eco.tcl``, which connects spare cells and the
revision tie by wires only and routes again the nets that gained or lost a pin; the flow then
extracts it, writes its netlist and merges its GDS. The patch ``eco/async_reset/`` describes the
same logic in RTL (``rcm_reset_core``), with the bench's ID, the UPF's clamp text and A1's
constraints.

- The synchronizer group's three SLVT flops become the first stage (cleared by rst_n, D tied
  high), the second (set by rst_n, D = QN of the first) and the reset register (cleared, D = QN of
  the second); an inverter gives release_n (NOT reset). An AO22 selects A0's reset register in
  scan_mode and release_n otherwise, with the polarity of that register's output, whose loads but
  the scan chain move behind it; a NOR2 and an AO21 do the same for reset_next, whose loads include
  A0's reset register. In scan_mode the logic sees A0's synchronizer, whose flops stay in their
  chains.
- Every load of rst_n but A0's first stage (the eight clamp gates and n_pwr_req's gate) moves to
  release_n, which runs along the spine from two head buffers and a spare buffer about every
  70 um. The enables of the clock divider's gate and of the forwarding gate are gated with it by
  spare AND functions beside the gates.
- The seven stream handshakes are gated by spare AND functions beside their port registers with the
  release of a copy of the reset register beside each side's ports (a spare flop with asynchronous
  clear, D from the second stage and rst_n through repeater chains of spare buffers). One register
  at the middle of a 570 um spine could not reach both ends within the ports' budgets through spare
  buffers (-315 ps at the west end on the first attempt), so each side's copy stands there; synthesis
  of the RTL has one register, and equivalence takes the copies as clones.
- Revision bit 0 moves from its tie-low to the tie-high beside it.

Timing of A1: its constraints set ``sta_preset_clear_arcs_enabled``, keep one period from rst_n
ignoring clock latency (with no hold check) to every register that reset reaches directly,
n_pwr_req and the clock gates' enables, and give two periods from rst_n through the clamp enables'
driving pins to the registers behind them, one and a half periods to scan_out there (scan_out is
read only in shift, where scan_mode holds the clamps open), and one period at the pin from rst_n to
the seven handshakes (rst_n has no clock, so the neighbour's share of the period, which their
output delay stands for, does not apply to it; their paths from the reset register keep the port
budgets). The core reset register's own clocked release cannot move a clamp enable, since iso_n is
0 at that edge: its paths through the clamps get two periods too. The exceptions go through the
pins that drive the clamp enables, since OpenROAD's timer stopped on an exception through those
nets of a flat layout. ``make reset-timing-a1`` reports every group at SS and FF in func, func_off
and mbist, and fails a group that finds no path (the groups through the clamps are left out in
func_off, where iso_n is constant).

Checks: every own script of release 1.1 runs on A0 and on A1 (``flow/revision_checks.mk``,
``tools/revision_checks.mk``, ``flow/revision_sims.mk``); A1 adds its reset cases
(``tools/run_sims.sh reset_a1``), the XOR of A0's and A1's GDS (``make xor-a1``), and the scan
check's list of untested flops.

Release 1.4: revision B0 and the 1.4 GHz grade on all layers
------------------------------------------------------------

Release 1.4 is the current release of both speed grades. Its RTL adds ``eco/event_order/`` to each
grade's earlier patches. The slices are held empty while BIST select is 1, and a context access
waits for the returns ahead of it as it does for doorbells and completions (sections Memory BIST
and Context access). The slice's BIST select case analysis now gives select 0 in func and in the
timing views and select 1 in mbist. The change reaches the slice and the top of both grades, so
every level is laid out again on all layers. Revision B0 also makes A1's reset part of a base.

=================================  =================================  ==============================
item                               B0 (1.2 GHz)                       1.4 GHz grade
=================================  =================================  ==============================
RTL patches on ``rtl/``            eco/reset_isolation,               eco/reset_isolation,
                                   eco/revision_id, eco/async_reset,  eco/event_order
                                   eco/event_order, eco/revision_b
copy that make writes              build/eco/revision_b               build/eco/event_order
ID register                        0x52434DB0                         0x52434D01
sign-off configurations            rcm_slice_b0, rcm_top_b0           rcm_slice_1400, rcm_top_1400
specification's limits             rcm_slice.limits.toml,             rcm_slice_1400.limits.toml,
                                   rcm_top.limits.toml                rcm_top_1400.limits.toml
[frozen] start                     release 1.0's routed slice and     release 1.0's routed slice and
                                   top                                top
=================================  =================================  ==============================

B0 is built by the levels ``rcm_slice_b0`` and ``rcm_top_b0`` (``flow/revision_b.mk``) with A0's
floorplan, pins, revision ties and spare groups. Its top synthesizes A1's core reset
(``rcm_reset_core``): the three flops with asynchronous set and clear that A1 took from a spare
group are now the RTL's own. Scan flops have no asynchronous pins, so these three stay out of the
chains (``SCAN_UNSCANNED`` in the top's settings), and in scan_mode the logic sees the synchronizer
beside them, whose flops are in the chains. The top's flow constraints are A1's, which time rst_n
through the preset and clear arcs. Sign-off times every scan_in port at speed where scan_en is 0,
so the flow does too, with 15 ps more input delay: the slices' scan_in[0] to scan_in[31], as in A0,
and the top's own scan_in[32] to scan_in[37], which A1's constraints gave the shift period. No
margin for a later metal fix is kept beyond the spare groups. The ECO scripts of releases 1.1 and
1.3 are no longer part of the build; ``make signoff`` at commits b0feef1 and a300d44 runs them.

The 1.4 GHz grade keeps its levels, settings and threshold-swap stage, and builds the copy with
``eco/event_order/``.
