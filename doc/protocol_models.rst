Protocol models
===============

A slice applies doorbells, completions, descriptor returns and hand-off releases to ring contexts
that move between the cache, the swap pipeline, the write-back register and the context SRAM. The
order in which these meet is the slice's protocol, and it is model-checked with two Murphi models
in ``model/murphi``. Both are built by ``make model``, which runs ``scripts/run_models.sh``. The
script translates each model with rumur, compiles the verifier with ``gcc -O2 -mcx16``, runs it on
two threads with a limit of five minutes, and fails when either model reports an error, times out
or gives no result. Findings and decisions below are written so that they can go into the plan and
the testbench.

Message model
-------------

``slice_messages.m`` treats each unit as a process that exchanges messages, and lets any enabled
step happen next. Every step that a state does not expect is an assertion, for example a return
for a slot that is not in state 1, a release for a slot that is not in state 3, a replay whose ring
is not resident, or a fill into an entry that was not chosen.

.. list-table::
   :header-rows: 1

   * - part
     - what the model holds
   * - rings and cache
     - 2 rings, 1 cache entry, so that every second ring misses and evicts the other
   * - live bits
     - producer, consumer, fetch and hand-off indices (0 to 3), credits (0 to 3), two slot states,
       two stale bits
   * - events
     - 3 doorbells and 2 completions (one credit each) in all, from a 2-entry event queue;
       returns from a 2-entry return queue; releases as one pending flag per ring and slot
   * - swap
     - read of the incoming context (from the write-back register when it holds the ring), merge
       of the one missing event, fill of the victim entry, victim to the write-back register
   * - scoreboard
     - swap-in flag and parked count per ring, 2-entry replay queue
   * - fetch and hand-off
     - 1-entry fetch queue, a fabric that returns outstanding fetches in any order, 2-entry
       hand-off queue that reads the descriptor store and raises the release
   * - context access
     - up to 2 context writes, each a ring restart, drain-ordered with the events
   * - stale bits
     - the prefetch unit's stale flop per ring and slot, and the context's stale bits

Pipeline model
--------------

``slice_pipeline.m`` steps the slice one clock at a time. Each step reads the state before the
edge and writes the state after it, so that a stage sees what the hardware would see in that
cycle. The environment may offer one doorbell or completion each cycle.

.. list-table::
   :header-rows: 1

   * - part
     - what the model holds
   * - rings and cache
     - 3 rings, 2 cache entries, so that two swaps can be in flight and a victim can be chosen
       from a full cache
   * - events
     - 5 doorbells and 3 completions in all, 3-entry event queue with the empty bypass (an event
       registered at one edge is decided in stage T before the next)
   * - stage T
     - tag match, match against the swap in flight and parked counts, forwarding select, victim
       choice, and the pick between the replay queue and the event queue
   * - stage U
     - applies the event to the entry data read in T, or to the previous U result when T chose
       forwarding, and writes the entry
   * - swap pipeline
     - a read stage and a merge stage, one context SRAM port shared with the write-back register
   * - scoreboard
     - swap-in flag and parked count per ring, 3-entry replay queue

Checks
------

Both models carry checker counts in the live bits: each ring counts the doorbells and the
completions applied to it, and each event carries its sequence number in its source. These counts
travel with the data through every copy.

.. list-table::
   :header-rows: 1

   * - check
     - how it is made
   * - ownership
     - at most one copy of a ring's live bits among the cache entries (resident or leaving), the
       swap's merge data and the write-back register
   * - data
     - every event applies with sequence number one above the count, so it is applied once; at
       rest every ring's owner copy equals a sequential reference (indices, credits, counts); a
       work item carries the descriptor fetched for its index after the last context write
   * - order
     - the same sequence check gives the order of each source on each ring; a context write
       asserts that every event accepted before it has been applied
   * - deadlock
     - a state in which nothing can happen and the slice is not at rest is an error; in the
       pipeline model a cycle that changes nothing while the slice is not at rest is an error

In the message model every step uses up a budget or moves an item forward, so its state graph has
no cycle and a state with no enabled step is the only way to fail to drain. At rest the message
model also checks that no fetch or hand-off is due that has not been issued.

What the models leave out
-------------------------

Neither model carries the static half of the context, the descriptor contents (a descriptor is
its index and the number of context writes before its fetch), addresses, the work and fetch port
handshakes, the enable bit (always 1), credit saturation (the budgets never reach it), context
reads, BIST, power-down and reset. The message model has one cache entry, so two swaps are never
in flight together. The pipeline model leaves out returns, releases, fetches, hand-offs and
context access, which the message model covers, and has no stall from full fetch or hand-off
queues. Indices wrap at 4 instead of the ring size. Both models run well within five minutes, so
neither was cut down further.

Decisions for the specification
--------------------------------

The models pass with the following rules. Each one had to be chosen, and several were found
necessary by a counterexample listed in the next section.

#. The scoreboard keeps a swap-in flag and a parked count per ring. A new event whose ring has
   the flag set or a non-zero count is parked. The flag clears at the fill and the ring stays in
   flight until the count is back to zero.
#. The swap merges only the event that missed. Every parked event is replayed.
#. A replay is taken only for a resident ring. An entry whose ring has parked events, a swap
   pending, or an event in stage U is never chosen as a victim, so every replay hits.
#. A miss that cannot start a swap (read stage busy, no victim, or its own ring chosen as a
   victim and not yet filled) stays at the head of its queue and is not parked.
#. Stage T takes a ready replay whenever the event queue head cannot go. When both can go, either
   order is correct.
#. The victim's live bits move from the entry to the write-back register at the fill. From the
   victim choice to the fill the ring is not resident, and a miss on it waits (rule 4), because
   its data is then in neither the SRAM nor the write-back register.
#. A swap-in whose ring is in the write-back register takes the data from there and that write is
   dropped. On the one context SRAM port, the write-back register writes first when a merge is
   waiting for it, and otherwise the swap read goes first. With rule 6 the pipeline model never
   reaches this bypass, and it is kept as a guard.
#. Stage T selects forwarding when the event in stage U is for the same entry. Stage U then takes
   the previous result, because the data read in T is one write old.
#. Stage U and the swap merge examine the fetch and hand-off rules. When the event needs a fetch
   or a hand-off and its queue is full, the event waits. The rule is never skipped.
#. Returns have their own queue. Releases are kept as a pending flag per ring and slot (128 x 2)
   and are taken in any order, so a hand-off never waits for room for its release. Stage T may
   take any queue head or pending release that can go, so a stalled miss holds only its own
   queue.
#. A context access lowers ev_ready and stops only new ev_ events. Events already queued, returns
   and releases keep flowing. The access is served when the event, return and replay queues, the
   pending releases, the hand-off queue, stages T and U, the swap pipeline and the write-back
   register are empty, and no return is accepted in that cycle.
#. A context write keeps a slot in state 1 and marks it stale, in the context and in the prefetch
   unit's flop. Every other slot goes to state 0 and its descriptor is abandoned. A return for a
   stale slot clears the flop, is not written into the descriptor store, and becomes a return
   event with dropped set, which moves the slot to 0 and clears the context's stale bit. The slot
   is fetched again only after that return, and a second write before it keeps the slot stale.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - message model
     - 6,408,274
     - 19,501,944
     - 68 s
     - no error
   * - pipeline model
     - 1,003,973
     - 4,437,680
     - 43 s
     - no error

The times are for the verifier alone on two threads of a shared machine. Translation and
compilation add about 45 s, so ``make model`` takes about two and a half minutes.

Each model is seen to fail on a bad input. ``scripts/run_models.sh --mutation NAME`` builds both
models with one known bug and passes only when each model that has that variant gives a
counterexample. The trace goes to ``build/murphi/slice_MODEL_NAME.log``.

.. list-table::
   :header-rows: 1

   * - variant
     - bug
     - message model
     - pipeline model
   * - r1
     - the ring leaves the scoreboard at the fill
     - doorbell applied out of order
     - completion applied out of order
   * - r2
     - the swap also merges the parked events
     - doorbell applied twice
     - doorbell applied twice
   * - r8
     - a context write empties every slot and sets no stale bit
     - return for a slot without a fetch
     - no variant
   * - generation
     - a generation bit per slot, flipped by each context write, instead of the stale bit
     - return for a slot without a fetch, after two writes
     - no variant
   * - skip
     - the fetch and hand-off rules are skipped when their queue is full
     - a fetch due at rest
     - no variant
   * - forward
     - stage U ignores the forwarding select
     - no variant
     - doorbell applied out of order
   * - leaving
     - a miss on a victim ring starts before its fill
     - no variant
     - two owners of one ring

Counterexamples as testbench cases
----------------------------------

Each case names the events in the order in which the slice accepts them, and the outcome that the
testbench must check. Rings A, B and C are rings of one slice, and the cache is full of other rings
where a case says a ring misses.

**R1, parked events overtaken after the fill.** Completion C1 (consumer 1, one credit) misses on
ring A. C2 (consumer 2) arrives while the swap is in flight and parks. In the cycle after the
fill, doorbell D1 of ring B misses in stage T, and C3 (consumer 3) of ring A arrives. C3 reaches
stage T before C2 is replayed. The bug lets C3 hit and applies it before C2. Expected: A ends with consumer 3 and three more credits, and C2 is applied before
C3, which the bench sees in the credits and the hand-offs that follow each completion.

**R2, a parked event applied twice.** Doorbells D1 to D4 (producer 1 to 4) reach ring A on four
consecutive cycles while A misses. D1 starts the swap and the others park. Expected: producer 4 at
the end, and exactly the fetches that producer 4 allows, in descriptor order, with no fetch issued
twice. The same case with completions must give exactly one credit for each.

**R8, a late return for a restarted ring.** Doorbell D1 (producer 1) to ring A issues the fetch of
descriptor 0 in slot 0. Before its return, software writes A's context (a restart at index 0).
The old return then arrives. Expected: the return is dropped, nothing is written to the
descriptor store, no work item leaves, and a context read before the return shows slot 0 in state
1 and stale. After the return, doorbell D2 (producer 1) fetches descriptor 0 again, and its work
item carries the new descriptor.

**Two context writes.** As R8, but software writes A's context twice before the old return
arrives. Expected: the same as R8. With a generation bit the second write restored the old
generation and the old return was accepted.

**Fetch rule skipped when the fetch queue is full.** Ring B has a fetch waiting in the fetch queue
because w_fetch_ready is low. Doorbell D1 (producer 1) then hits on ring A. Expected: A's fetch of
descriptor 0 is issued once the queue has room, with no further event to A. The bug left A with
producer 1, fetch 0 and no fetch ever issued.

**Forwarding between back-to-back hits.** Doorbells D1, D2 and D3 (producer 1 to 3) and then
completion C2 reach ring A, resident, on consecutive cycles, after an earlier completion C1 put A
in the cache. Expected: producer 3, consumer 2 and every fetch that producer 3 allows. Without the
forwarding select the second of two back-to-back events is applied to data that lacks the first.

**Miss on a victim before its fill.** With two entries, doorbells to B, A and C miss on three
consecutive cycles, so that C's swap chooses B's entry as the victim. Doorbells D2 and D3 of B
follow C's doorbell, so D2 reaches stage T in the cycle after that choice. Expected: B ends at producer 3, with the
fetches in order. The bug started B's swap-in from the SRAM while B's live bits were still in the
leaving entry, which lost D1.

**Context access with events queued.** Doorbells to rings A and B are queued when software writes
A's context. Expected: both doorbells are applied before the write commits, the write completes,
and ev_ready rises again. An earlier version of the message model stopped stage T as well as the
ev_ input during the drain and never served the access.

**Releases behind a missing ring.** Rings A and B each have a work item handed off whose release
is not yet applied. A is not resident, and B is resident with a parked completion that allows a
further hand-off. Expected: every work item leaves, every release is applied, and the slice goes idle
(ev_idle rises). With returns and releases in one bounded queue an earlier version of the message
model deadlocked here, because B's replay waited for hand-off room, the room waited for A's
release, and A's release waited for B's entry as a victim.
