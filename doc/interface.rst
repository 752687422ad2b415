Interface
=========

This page is what a user of Muntinlupa-RCM sees at its ports and registers. Everything a
testbench needs to predict the outputs is here. Inner structure is in the plan.

All ports of ``rcm_top`` are synchronous to ``clk`` except the AXI4-Lite group (``n_axi_clk``)
and the regulator pair, which is asynchronous. Every valid/ready stream follows the usual rule:
a transfer happens on a rising edge of the stream's clock where both valid and ready are high,
and a sender that raised valid keeps valid and data unchanged until that transfer.

Ring numbering
--------------

A ring is named by its HopID (9 bits) and direction (0 transmit, 1 receive). Its global number is
``{direction, hopid}`` (10 bits). HopID bits [2:0] select the slice that owns the ring, and
``{direction, hopid[8:3]}`` (7 bits) names the ring inside its slice.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1.2 GHz or 1.4 GHz by speed grade (100 MHz in scan shift)
   * - rst_n
     - in
     - 1
     - clk
     - reset of the whole block, low active, synchronized inside; in release 1.1 it also
       closes the slices' isolation clamps directly, with no clock; in revisions A1 (release
       1.3) and B0 (release 1.4) it asserts the core reset with no clock and is released on
       clk edges
   * - w_db_valid, w_db_ready, w_db_data
     - in, out, in
     - 1, 1, 32
     - clk
     - doorbells from the host fabric
   * - w_fetch_valid, w_fetch_ready, w_fetch_data
     - out, in, out
     - 1, 1, 96
     - clk
     - descriptor fetch requests to the host fabric
   * - w_ret_valid, w_ret_ready, w_ret_data
     - in, out, in
     - 1, 1, 144
     - clk
     - descriptor returns from the host fabric
   * - e_work0_valid, e_work0_ready, e_work0_data
     - out, in, out
     - 1, 1, 192
     - clk
     - work for DMA engine 0 (transmit rings)
   * - e_work1_valid, e_work1_ready, e_work1_data
     - out, in, out
     - 1, 1, 192
     - clk
     - work for DMA engine 1 (receive rings)
   * - e_cpl0_valid, e_cpl0_ready, e_cpl0_data
     - in, out, in
     - 1, 1, 64
     - clk
     - completions from engine 0 (transmit rings)
   * - e_cpl1_valid, e_cpl1_ready, e_cpl1_data
     - in, out, in
     - 1, 1, 64
     - clk
     - completions from engine 1 (receive rings)
   * - n_axi_clk
     - out
     - 1
     -
     - forwarded AXI clock, half the frequency of clk (600 MHz or 700 MHz by speed grade): every second pulse of clk, so it is high for a quarter of its period; held low from at most four clk cycles after rst_n falls, since rst_n is synchronized first, until eight of its own cycles after rst_n rises
   * - n_axi_aresetn
     - in
     - 1
     - n_axi_clk
     - AXI reset, low active, synchronized inside
   * - n_axi_aw*, n_axi_w*, n_axi_b*, n_axi_ar*, n_axi_r*
     - 
     - 
     - n_axi_clk
     - AXI4-Lite slave: awaddr and araddr 16 bits, wdata and rdata 32 bits, wstrb 4 bits,
       bresp and rresp 2 bits; no prot signals
   * - n_pwr_req
     - out
     - 1
     - async
     - request to the regulator to switch VDD_RING on, low while rst_n is low and held high
       whenever scan_mode is 1
   * - n_pwr_good
     - in
     - 1
     - async
     - VDD_RING is on, from the regulator
   * - scan_en, scan_mode
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 38, 38
     - clk
     - scan chains: bits 4s+c are chain c of slice s, bits 37:32 are the top's six chains

Speed grades
------------

rcm_top comes in two speed grades, 1.2 GHz (release 1.1) and 1.4 GHz (release 1.2). Both have the
same ports, formats, registers and behaviour, so everything else on this page holds for either. The
1.4 GHz grade is built from release 1.1's RTL, so what this page says of release 1.1 holds for it
too. The grades differ in their clock periods, and so in the time that each port group leaves to
the neighbour across the pin. That outside time is the maximum input delay of an input or the
maximum output delay of an output, counted from the edge of the group's clock at the pin. Every
minimum delay is 0. The neighbours of the 1.4 GHz grade must run at its frequencies: the host
fabric and the DMA engines at 1.4 GHz and the AXI4-Lite master at 700 MHz.

1.2 GHz grade

======================================  =========  ========  ==================
ports                                   clock      period    outside (share)
======================================  =========  ========  ==================
w_db, w_fetch, w_ret                    clk        833 ps    416.5 ps (50%)
e_work0, e_work1, e_cpl0, e_cpl1        clk        833 ps    333.2 ps (40%)
AXI4-Lite channels                      n_axi_clk  1,666 ps  749.7 ps (45%)
scan_in, scan_out, scan_en, scan_mode   clk        833 ps    416.5 ps (50%)
every group in scan shift               clk        10 ns     5,000 ps (50%)
======================================  =========  ========  ==================

1.4 GHz grade

======================================  =========  ========  ==================
ports                                   clock      period    outside (share)
======================================  =========  ========  ==================
w_db, w_fetch, w_ret                    clk        714 ps    357.0 ps (50%)
e_work0, e_work1, e_cpl0, e_cpl1        clk        714 ps    285.6 ps (40%)
AXI4-Lite channels                      n_axi_clk  1,428 ps  642.6 ps (45%)
scan_in, scan_out, scan_en, scan_mode   clk        714 ps    357.0 ps (50%)
every group in scan shift               clk        10 ns     5,000 ps (50%)
======================================  =========  ========  ==================

rst_n, n_axi_aresetn, n_pwr_req and n_pwr_good are asynchronous and have no outside time. A fall
of rst_n reaches n_pwr_req and every isolation clamp within one clk period of the grade, 833 ps or
714 ps (see Resets). The throughput and the 13-cycle fetch latency of section Ring behaviour are
counted in clk cycles and hold at both grades.

Payload formats
---------------

Reserved input bits are ignored. Reserved output bits are 0.

Doorbell, ``w_db_data`` (32 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - producer index: the ring's new producer index
   * - 24:16
     - HopID
   * - 25
     - direction
   * - 31:26
     - reserved

Completion, ``e_cplN_data`` (64 bits). Engine 0 completes transmit rings and engine 1 receive
rings, so the direction is given by the port.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - HopID
   * - 15:9
     - reserved
   * - 31:16
     - consumer index: the ring's new consumer index
   * - 39:32
     - credits returned by the engine
   * - 63:40
     - reserved

Fetch request, ``w_fetch_data`` (96 bits). The tag must come back unchanged with the return.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - byte address of the 16-byte descriptor, base + 16 x descriptor index
   * - 64
     - tag: slot (descriptor index bit 0)
   * - 73:65
     - tag: HopID
   * - 74
     - tag: direction
   * - 95:75
     - reserved

Descriptor return, ``w_ret_data`` (144 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - the 16-byte descriptor
   * - 138:128
     - the fetch tag (bits 74:64 of the request)
   * - 143:139
     - reserved

Work, ``e_workN_data`` (192 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - the 16-byte descriptor as returned
   * - 143:128
     - descriptor index
   * - 159:144
     - start-of-frame delimiter mask from the context
   * - 175:160
     - end-of-frame delimiter mask from the context
   * - 184:176
     - HopID
   * - 191:185
     - reserved

Ring context
------------

Each ring has a 256-bit context. Software reads and writes it whole through the context window.
Bits 127:0 are the live half, which events change, and bits 255:128 the static half, which only
software changes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - producer
     - producer index, set by doorbells
   * - 31:16
     - consumer
     - consumer index, set by completions
   * - 47:32
     - fetch
     - index of the next descriptor to fetch
   * - 63:48
     - handoff
     - index of the next descriptor to hand to the engine
   * - 79:64
     - credits
     - work items the engine can still take
   * - 81:80
     - slot 0 state
     - 0 empty, 1 fetch outstanding, 2 descriptor valid, 3 hand-off in progress
   * - 83:82
     - slot 1 state
     - as slot 0
   * - 84
     - slot 0 stale
     - the outstanding fetch of slot 0 was issued before the last context write
   * - 85
     - slot 1 stale
     - as slot 0
   * - 86
     - enable
     - the ring may fetch and hand off
   * - 127:87
     - reserved
     - written as given, read back as written
   * - 191:128
     - base
     - byte address of descriptor 0
   * - 207:192
     - size
     - number of descriptors in the ring, 1 to 65535
   * - 216:208
     - HopID
     - the ring's own HopID, copied into work items; other values are not allowed
   * - 223:217
     - reserved
     - written as given, read back as written
   * - 239:224
     - start-of-frame mask
     - copied into work items
   * - 255:240
     - end-of-frame mask
     - copied into work items

Indices count from 0 to size - 1 and then wrap to 0. Descriptor index i always uses slot i[0].

Ring behaviour
--------------

Every event changes one ring, and the events of one ring take effect one at a time in the order
given below. After each event the ring is examined once for a fetch and once for a hand-off.

.. list-table::
   :header-rows: 1

   * - event
     - effect on the context
   * - doorbell (P)
     - producer = P
   * - completion (C, K)
     - consumer = C, credits = credits + K, saturating at 65535
   * - return, slot s, not stale
     - slot s state 1 to 2, the descriptor is kept
   * - return, slot s, stale
     - slot s state 1 to 0 and stale cleared; the descriptor is dropped
   * - hand-off read done, slot s
     - slot s state 3 to 0

The fetch rule: when enable is 1, fetch differs from producer, the slot of fetch is in state 0,
and fetching is open (not during power-down), one fetch request for descriptor ``fetch`` is
issued, the slot goes to state 1 and fetch advances by one.

The hand-off rule: when enable is 1, the slot of handoff is in state 2 and credits is not 0, a
work item for descriptor ``handoff`` is issued on the ring's engine, the slot goes to state 3,
credits falls by one and handoff advances by one.

At most one fetch and one hand-off follow each event. A return for a slot that is not in state 1
is an error of the host fabric. The slice drops it, but the top still counts it as a return, since
only the slice knows the slot's state, so a later power-down's drain can end with one fetch still
outstanding, whose return is then taken and discarded.

Order. For one ring, fetch requests leave in descriptor order and work items leave in descriptor
order. Doorbells of one ring take effect in the order in which w_db accepted them, completions in
the order of their port, returns in the order of w_ret. Between a doorbell and a completion of the
same ring that are in flight together, the order is free. Between rings, and between slices, the
order of fetches and of work items is free. A work item that leaves on e_work carries exactly the
descriptor of the return for its index and slot.

Latency. Without contention, a doorbell that finds the ring outside the cache issues its fetch on
w_fetch within 13 cycles of the cycle that accepted it on w_db, in every slice.

Throughput. Each slice retires one event a cycle to rings in its cache and one swap every two
cycles. The cache holds CACHE_ENTRIES rings of each slice (see the plan). A slice hands off at
most one work item every second cycle on average, since it takes at most one descriptor return
every second cycle. No latency is set from a return or a completion to the work item it allows:
a work item may leave a cycle later than it could, for example while a slice's work queue drains
after the engine stalled it. Only each work item's order on its engine and its data are defined.

Registers
---------

The register file is an AXI4-Lite slave on n_axi_clk. Registers are 32 bits wide, at
word-aligned 16-bit addresses. Address bits 1:0 are ignored. Writes honour wstrb byte by byte,
except CTX_CMD, which takes all of wdata and starts an access on any write, whatever wstrb. An
address not listed reads 0 and ignores writes, with OKAY. Every read is answered with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x52434D01 (releases 1.0 to 1.2, and the 1.4 GHz grade of release 1.4), 0x52434DA0
       (revision A0), 0x52434DA1 (revision A1, release 1.3), 0x52434DB0 (revision B0, release
       1.4)
     - bits 31:8 the block, 0x52434D; bits 7:0 the layout revision: 0x01 in releases 1.0 to 1.2
       and in the 1.4 GHz grade, 0xA0, 0xA1 and 0xB0 in revisions A0, A1 and B0 of the 1.2 GHz
       grade. Each revision bit is a tie net of its own, with a tie of the other value beside it,
       so that a metal-only revision sets it
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000002
     - bit 0 event enable (cleared by hardware when power-down or BIST starts); bit 1 slices on
       (1 requests power-up, 0 power-down)
   * - 0x0008
     - STATUS
     - RO
     -
     - bits 2:0 sequencer state (see below); bit 3 slices on and released; bit 4 event ports
       open; bit 5 context access in flight
   * - 0x0010
     - BIST_CTRL
     - RW
     - 0
     - bit 0 start (write 1; reads 0); bit 1 select, which hands the SRAMs to the BIST engines
       and holds the slices empty
   * - 0x0014
     - BIST_STATUS
     - RO
     - 0
     - bit 0 done (every engine finished), bit 1 fail (any SRAM failed), bits 31:8 fail for each
       SRAM, bit 8 + 3s + m for slice s and memory m (0 transmit contexts, 1 receive contexts,
       2 descriptors)
   * - 0x0020
     - CTX_CMD
     - WO
     -
     - bits 9:0 ring {direction, HopID}; bit 16 operation (0 read, 1 write). The write response
       comes when the access has finished
   * - 0x0024
     - CTX_STATUS
     - RO
     - 0
     - bit 0 the last access failed
   * - 0x0040 to 0x005C
     - CTX_DATA0 to CTX_DATA7
     - RW
     - 0
     - the context staging buffer; CTX_DATAn is context bits 32n+31 to 32n

Context access. Software fills CTX_DATA0 to CTX_DATA7 and writes CTX_CMD with operation 1 to
write a ring's context, or writes CTX_CMD with operation 0 and then reads CTX_DATA0 to
CTX_DATA7. The B response of the CTX_CMD write is sent when the access has finished: OKAY if it
was done, SLVERR if the power sequencer is in any state but ON (DRAIN included) or the core is in
reset, in which case it is sent at once, nothing changes, and a read fills the staging buffer with
zeros. The state that counts is the one the core sees when the access reaches it, a few clk cycles
after the CTX_CMD write's handshake, so an access written near the end of power-up may be served. An access that was handed to the slices before DRAIN began finishes normally. Accesses are
ordered with the events of the ring: the events accepted before the CTX_CMD write are applied
before the access, and those accepted after its B response are applied after it. An event
accepted while the access is in flight is applied before or after it, and that order is free.

A context write sets the ring's context to the data given, with one exception that keeps the
return path safe: the slot states and stale bits are not taken from the data. A slot with a fetch
outstanding stays in state 1 and is marked stale, and every other slot goes to state 0 with its
stale bit clear. A read returns the context as it is, slot states and stale bits included.

A slot has a fetch outstanding from the fetch decision until a slice takes its return. A reset of
the slices (rst_n or power-up) and BIST (BIST_CTRL select 1) forget every outstanding fetch, so the
first write of a ring's context after them sets both slots to state 0, whatever the memory held. A
return that the top discards is not taken by a slice. An access is served only when no slot of its
ring is in state 3, so a write never cuts a hand-off short.

Power sequencer states, STATUS bits 2:0

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - OFF
     - slices isolated, in reset and unclocked, n_pwr_req low, n_pwr_good seen low
   * - 1
     - WAKE
     - n_pwr_req high, waiting for n_pwr_good
   * - 2
     - CLOCK
     - slice clock running, isolation on, slice reset held
   * - 3
     - RELEASE
     - isolation off, slice reset held for the last cycles
   * - 4
     - ON
     - slices running
   * - 5
     - DRAIN
     - event ports closed, new context accesses refused, waiting for the slices, spine and
       outstanding fetches to empty
   * - 6
     - SLEEP
     - isolation on and slice reset at once, slice clock stopped 4 cycles and n_pwr_req low 8
       cycles after SLEEP is entered, then waiting for n_pwr_good low

Event ports
-----------

w_db is open (ready can rise) only in state ON with event enable 1. e_cpl0, e_cpl1 and w_ret
forward to the slices in that case too. Outside it, while the core is out of reset and the
sequencer is not in DRAIN, e_cpl0, e_cpl1 and w_ret accept and discard, so that no transfer
left from before a reset, a power-down or BIST reaches a reloaded context. In DRAIN, w_ret stays
open and forwards to the slices until it has taken as many returns as w_fetch took fetches, and e_cpl0
and e_cpl1 are closed. Software sets event enable only after it has reloaded the contexts and
the host fabric and engines have no earlier transfers left. Software does not clear event enable
itself while fetches may be outstanding, because a return discarded then leaves its slot in state
1 (and stale after the next context write) until the slices are next reset. Power-down clears it
safely, since its drain waits for every return.

Requirements on the neighbours
------------------------------

A slice lets an event into its pipeline only when its fetch queue and its hand-off queue have room
for whatever that event and the events already in the pipeline may issue. While w_fetch or an
engine's work port is stalled, these queues fill, and the slices then stop taking every event,
returns and completions included. The host fabric and the engines must therefore never make a
transfer on these ports wait for the block to take one of theirs:

- w_fetch_ready must not wait for a return to be accepted on w_ret.
- e_work0_ready and e_work1_ready must not wait for a completion to be accepted on e_cpl0 or
  e_cpl1.

A neighbour that breaks either rule can deadlock the block.

Resets
------

rst_n resets the whole block, the clock divider and the AXI domain included, so n_axi_clk does
not toggle while rst_n is low (from at most four clk cycles after it falls), and for eight of its own cycles after it rises. n_axi_aresetn resets the AXI domain
alone: the register file returns to its reset values, and an access in flight in the core is
finished and its response discarded. n_axi_aresetn must stay low for at least two rising edges of
n_axi_clk. The AXI ready signals stay low until both resets are
released and no such response is outstanding. No port accepts a transfer while the logic behind
it is in reset. The power sequencer leaves rst_n in SLEEP, with n_pwr_req low, and powers up
again once n_pwr_good is seen low, if CONTROL bit 1 is 1.

In release 1.1 the rst_n port itself closes the isolation clamps. Every slice output is held at 0
in the top as soon as rst_n falls, with or without clk, and stays so while rst_n is low, so the
always-on logic never reads a slice that the regulator switches off in reset. scan_mode overrides
this, as it does iso_n. n_pwr_req falls with rst_n as well. Both paths from rst_n are bounded by one
clk period, so a regulator that keeps VDD_RING up for one clk period after n_pwr_req falls (833 ps
in the 1.2 GHz grade, 714 ps in the 1.4 GHz grade) never leaves an open clamp on an unpowered
slice. In release 1.0 the clamps closed only at the 4th clk edge with rst_n low, when the
sequencer's iso_n fell.

Clock rule. clk may stop while rst_n is low, but at least eight rising clk edges must occur with
rst_n low before rst_n rises, after power-on as after any other reset. The sequencer and iso_n are
reset only through the synchronizer. After fewer than four edges iso_n may still be 1, so the release
reopens the clamps onto slices that may be unpowered, and the sequencer may still be in ON with
the event ports open. The block does not detect such a release, so the chip around it must keep
the rule.

rst_n is synchronized in two stages on clk, so most outputs take their reset values only after
some clk edges. The table gives, for a start from power-on with every flop unknown, the edge from
which each output that a neighbour acts on is known and at its reset value. Edges are the rising
edges of clk, counted from the first with rst_n low.

.. list-table::
   :header-rows: 1

   * - output
     - reset value
     - known from
   * - n_pwr_req
     - 0
     - at once, with or without clk, because the rst_n port itself gates the request
   * - scan_out[31:0], with scan_mode 0
     - 0
     - release 1.1: at once, with or without clk, because the rst_n port closes the clamps that
       these outputs pass; release 1.0: the 4th edge with rst_n low, with iso_n
   * - w_db_ready, w_ret_ready, e_cpl0_ready, e_cpl1_ready
     - 0
     - the 3rd edge with rst_n low
   * - w_fetch_valid, e_work0_valid, e_work1_valid
     - 0
     - the 3rd edge with rst_n low
   * - n_axi_clk
     - 0
     - the 5th edge with rst_n low; until then it can pulse while clk is high
   * - n_axi_awready, n_axi_wready, n_axi_arready, n_axi_bvalid, n_axi_rvalid
     - 0
     - not while rst_n is low; from the 5th edge after rst_n rises, 16 clk cycles before
       n_axi_clk first rises

The port registers of the west and east ports follow the synchronizer's output directly, so they
are reset at the edge after it, while the logic behind them is reset one edge later. n_axi_clk
stops once the reset has cleared the clock divider at the 4th edge. The AXI domain runs on that
divided clock, so its outputs are reset only by its first edge after rst_n rises. The AXI side
sees no n_axi_clk edge from the 5th edge in reset until well after that, and must not use these
outputs before its first n_axi_clk edge.

Reset in release 1.3 (revision A1) and release 1.4 (revision B0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A1 of the 1.2 GHz grade removes the clock rule above, and revision B0 keeps A1's reset.
The 1.4 GHz grade of release 1.4 keeps the rule. The core reset asserts with rst_n
and no clock: its synchronizer is three flops with asynchronous set and clear, so reset and
reset_next rise as soon as rst_n falls, and fall on the same clk edges after rst_n rises as before
(the top leaves reset on the 3rd edge after rst_n rises). Each isolation clamp's enable is
(iso_n AND NOT reset) OR scan_mode, n_pwr_req is (request AND NOT reset) OR scan_mode, and the
seven stream handshakes (w_db_ready, w_ret_ready, e_cpl0_ready, e_cpl1_ready, w_fetch_valid,
e_work0_valid, e_work1_valid) and the enables of the clock divider's gate and of n_axi_clk's
forwarding gate are gated with NOT reset beside their registers. clk may stop for the whole time
rst_n is low, and rst_n may rise with no clk edge: the clamps stay closed, n_pwr_req low, the
handshakes inactive and n_axi_clk still from the moment rst_n falls until the sequencer and the AXI
hold release them as in revision A0, and the design leaves reset with no unknown.

Two rules stay for the chip around the block:

- **Minimum low time of rst_n at the pin: 200 ps.** A shorter pulse could set the reset register
  without clearing the first stage, so that reset lasts one edge and far registers miss it. The
  figure covers the asynchronous pins' pulse-width limit at SS by the kit's Liberty (about 100 ps
  at the 100 ps slew that rst_n has at the synchronizer's three flops, under 50 ps at the copies),
  the spread of rst_n across the three flops, which stand side by side in
  one spare group, and the narrowing of the pulse through rst_n's buffers to the flops and to the
  copies of the reset register beside the west and east ports; the layout's figures are in the
  plan's section Release 1.3 and its run records.
- **Neighbours are reset with the block.** A transfer offered at the first clk edge after rst_n
  falls may be taken by the neighbour and dropped inside, the one race of an asynchronous
  assertion, since the block's logic is already in reset when the neighbour acts on it. The host
  fabric, the DMA engines and the AXI master must therefore be reset with rst_n.

rst_n reaches only the core reset's flops and the first stage of revision A0's synchronizer, which
scan_mode selects for test. The regulator still keeps VDD_RING up one clk period after n_pwr_req
falls. In A1 the table above reads, with or without clk: n_pwr_req, scan_out[31:0] with scan_mode
0, the readies and valids of the west and east ports, and n_axi_clk are at their reset values at
once when rst_n falls (within one clk period at the pin, the race above aside), and stay there until
the design's own release; the AXI outputs are as above.

Memory BIST
-----------

Writing BIST_CTRL with select 1 and start 1 runs March C- on all 24 SRAMs at once. Event enable
is cleared. BIST_STATUS bit 0 rises when every engine has finished. The SRAM contents are lost.

While select is 1 the slices hold no work. Every event and return that reaches a slice is taken and
dropped, and no fetch or work item leaves a slice, so a hand-off or return caught by the start is
lost with its descriptor. A fetch or work item that had already left its slice for the top's
ports still leaves, and a work item carries the descriptor returned for it. Write select 0 only
after done, and reload every context before setting event enable again.

BIST may also be started with scan_mode high and scan_en low, as a tester does between scan
loads. It then runs and reports as above, with these differences, which follow from the test
enables (Plan, section Clocks, resets and modes): the register file and the AXI port run on clk
itself, so axi_clk and n_axi_clk are clk and the AXI side must keep up with it; n_pwr_req is held
high and every clamp passes, so VDD_RING must be on and the slices powered up before the start;
and BIST_STATUS may still show the previous run's done for a few cycles after the start (the
testbench reads it from the 32nd clk cycle on). scan_mode must not change while BIST runs. The testbench runs BIST
once this way, in its bist run, and checks that it finishes with no fail.
