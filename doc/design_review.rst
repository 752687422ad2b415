Design review
=============

The plan was reviewed against the requirements before design work began, and again later for the
power, reset and context-write paths. Each row gives a case that failed on the plan as it then
stood, the fix now in the plan or the interface, and the run that covers it. R1 to R13 come from
the first review and S1 to S6 from the second. M1 to M5 were found by the protocol models in the
plan as it stood before the slice RTL was written, and V1 by the slices-off simulation. H1 to H4
come from a review of the signed-off design before its hand-off, and E1 to E5 from a review of the
release 1.1 ECO, which closes the clamps while rst_n is low. G1 to G4 come from a review of the
release 1.2 speed grade at 1.4 GHz, and 1.3-S1 to 1.3-S7 from a review of release 1.3's revision A
(spare cells and the metal-only reset fix; the review calls them S1 to S7). 1.4-D1 to 1.4-D6 are
defects of releases 1.2 and 1.3 found in simulation and in their constraints after release, and the
limits of their mend in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Doorbell 11 parks behind the swap of a missing ring, the ring leaves the scoreboard at the
       fill, doorbell 12 hits and the replayed 11 then sets the producer back to 11.
     - serious
     - A parked count per ring, and the ring stays in flight until it is zero.
     - +test=ordering, protocol models
   * - R2
     - Two completions of 4 credits each reach a missing ring, the swap merges both and the replay
       applies the second again, so the ring counts 12.
     - serious
     - The swap merges only the event that missed, and every later one is replayed.
     - +test=ordering, protocol models
   * - R3
     - About 730 slice signal pins cannot be placed on M6 along a horizontal pin edge.
     - serious
     - Signal pins on M5 and M3, and the M6 straps carry only supply pins.
     - placement runs, CI floorplan check
   * - R4
     - A 110 x 120 um slice is 68% full at synthesis and 70 to 76% after placement, and eight of
       them with channels do not fit 480 x 280 um.
     - serious
     - Slice and die set from the first synthesis, now 133.38 x 133.38 um and
       583.5 x 346.8 um.
     - placement runs, CI floorplan check
   * - R5
     - About 930 east-west wires cross the busiest cut against about 820 free tracks in a 30 um
       spine.
     - serious
     - Spine about 50 um, doorbells from the west and completions from the east. The top's global
       route then overflowed at 50 um, and the spine is 60 um.
     - placement runs
   * - R6
     - A wake request soon after power-down sees n_pwr_good still high and lifts isolation just
       before the regulator switches off.
     - serious
     - Four-phase handshake. Power-up starts only after power-good is seen low, and reset enters
       SLEEP.
     - +test=power
   * - R7
     - A doorbell held in the west register through power-down reaches a context that lost its
       contents and fetches from a wrong address.
     - serious
     - Event ports closed and drained before isolation and kept closed until software sets event
       enable.
     - +test=power
   * - R8
     - A return fetched before a context write restarted the ring matches the new fetch of the
       same slot, and an old descriptor goes to the engine.
     - serious
     - Stale bit per slot (first a generation bit, replaced after S3).
     - +test=ordering, protocol models
   * - R9
     - A context read of an isolated slice, or across an rst_n pulse, waits forever for a
       response.
     - serious
     - SLVERR at once with zero data, and no isolation while an access is in flight.
     - +test=power, +test=resets
   * - R10
     - With a register stop in every column and no queue bypass, the east column's fetch is valid
       at edge 13.
     - moderate
     - Empty-queue bypass and a fetch chain registered every second column (edge 10).
     - +test=latency
   * - R11
     - A chain of the 900 axi_clk flops cannot be balanced within one flop against the clk chains.
     - moderate
     - axi_clk is clk in scan_mode, and its flops share the top's chains with lockup latches.
     - scan shift simulation, CI floorplan check
   * - R12
     - In shift, the iso_n flop follows the scan data and the clamps zero the slices' scan
       outputs.
     - moderate
     - Clamp enable is iso_n OR scan_mode.
     - scan shift simulation
   * - R13
     - A divider flop without reset leaves n_axi_clk unknown, and with rst_n on it the AXI reset
       alone is undefined.
     - moderate
     - rst_n resets the whole block, the divider included, and n_axi_aresetn the AXI domain alone.
     - +test=resets
   * - S1
     - Power-down closes w_ret and then waits for a fetch whose return can only come through
       w_ret, so the drain never ends.
     - serious
     - w_ret stays open in DRAIN, and fetch_enable low stops new fetch decisions.
     - +test=power
   * - S2
     - After an rst_n pulse, a return and completions held in the fabric and engines from before
       the reset reach the reloaded contexts.
     - serious
     - The top accepts and discards returns and completions until event enable is set, and
       software sets it only once no older transfers are left.
     - +test=resets, +test=power
   * - S3
     - Two context writes flip a generation bit back, so a return from before both writes is
       taken as the new descriptor.
     - serious
     - A stale bit set by the first write and cleared only by that slot's return.
     - +test=ordering, protocol models
   * - S4
     - In shift, the flop behind n_pwr_req follows the scan data and can ask the regulator to
       switch off the slices under test.
     - serious
     - n_pwr_req is that flop OR scan_mode.
     - scan shift simulation
   * - S5
     - The divider is held in reset from the first edge, so an AXI reset synchronizer that starts
       high never delivers a reset to the synchronously reset AXI flops.
     - serious
     - The AXI reset is made by a clk-domain counter and lasts at least four axi_clk cycles after
       the divider starts.
     - +test=resets
   * - S6
     - After n_axi_aresetn alone, the slice's late response to a forgotten context read answers
       the next read with OKAY.
     - serious
     - A pending flag in the clk domain, reset only by rst_n, and AXI ready held low until the old
       response is discarded.
     - +test=resets
   * - M1
     - Doorbells to rings A and B are queued when software writes A's context. The drain stops
       stage T as well as the ev\_ port, so the queued doorbells never leave, the slice never
       empties, and the write is never served.
     - serious
     - The access closes only the ev\_ port. Queued events, returns and releases flow until the
       slice is empty, and returns are held only for the access itself.
     - message model, +test=ordering, +test=cfg
   * - M2
     - Returns and releases share one bounded queue. It fills with returns that wait for stage T,
       stage T waits for room in the hand-off queue, and the hand-off unit waits for room in the
       shared queue for its release.
     - serious
     - Returns have a queue of their own. Releases are pending flags in the message model and a
       queue of their own in the RTL.
     - message model, +test=ordering, +test=random
   * - M3
     - A and B each have a work item whose release is not yet applied. A is not resident, and B is
       resident with a parked completion that allows a further hand-off. B's replay waits for
       hand-off room, the room waits for A's release, and A's release waits for B's entry as a
       victim.
     - serious
     - Releases no longer share a queue with returns, a ready replay is taken first, and an entry
       with parked events is never a victim, so B's replay goes and frees its entry.
     - message model, +test=ordering
   * - M4
     - Doorbells to B, A and C miss on consecutive cycles, and C's swap evicts B. B's next doorbell
       misses in the following cycle and reads B's context from the SRAM while B's live bits are
       still in the leaving entry, so B's first doorbell is lost.
     - serious
     - The victim's whole context goes into the write-back register when its swap starts. Swaps
       start at most every second cycle, so its write lands before any later read, and an event
       for the victim ring misses and waits for the next swap slot. An assertion checks that no
       read goes out while a write-back of the same ring is pending.
     - pipeline model, +test=ordering, RTL assertion
   * - M5
     - A miss at the head of the event queue cannot start a swap because every entry has parked
       events or a swap pending. Stage T serves only that head, so the replays that would free an
       entry never run.
     - serious
     - A miss that cannot start waits at its queue head without parking, and stage T takes a
       ready replay whenever that head cannot go.
     - pipeline model, message model, +test=ordering
   * - V1
     - During power-down, software issues a context read one AXI cycle after each B response. A
       slice stays busy for some cycles after each response, so no cycle has every slice idle and
       no access in flight, and DRAIN does not end.
     - moderate
     - A context access that arrives in DRAIN gets SLVERR at once, as in every state but ON. An
       access handed over before DRAIN began finishes normally.
     - slices-off simulation
   * - H1
     - VDD comes up with rst_n low and clk not yet running. The request flop behind n_pwr_req has
       a synchronous reset, powers up at 1, and asks the regulator for VDD_RING with the slices
       unisolated and the sequencer not in WAKE.
     - serious
     - n_pwr_req is (request AND rst_n) OR scan_mode, so the rst_n port holds it low from
       power-on with no clock edge (Interface, section Resets, gives when every other output is
       known).
     - four-state run on the RTL and the final top netlist, which fails on the build of 8175704
   * - H2
     - The UPF names the clamps u_clamp0 to u_clamp7 and their enable, but the synthesized top
       was flat and the router rebuilt some clamps into the logic behind them, so the UPF applied
       to the RTL only.
     - moderate
     - Synthesis keeps each clamp as its own instance and the flow rebuilds no logic at the top,
       so one UPF applies to the RTL and to the final netlists.
     - check-upf on the final top netlist and DEF, and its bad case with a slice output read
       around its clamp
   * - H3
     - A receive hand-off one cycle later than it could be (the top's mutant 26) and a descriptor
       bit lost when the receive work queue pops its last entry while it is pushed (mutant 10)
       were caught by nothing, or only by the bench's fixed random stalls.
     - moderate
     - The interface sets no latency from a return to its work item and bounds the rate from
       above, so the first stands; the second gets a directed case in every slice.
     - +test=ordering (work queue sweep), sign-off's mutants
   * - H4
     - Sign-off's drc leaves 350,702 markers at the top unjudged, two thirds of them one
       V7.M8.AUX.2 marker for each V7 cut of the top's grid under its M8 straps.
     - minor
     - M7 meets M8 at twice the minimum cut pitch, 52 cuts a crossing instead of 182.
     - run 038, sign-off's drc and ir in the release run
   * - E1
     - rst_n falls in traffic and clk stops. pass and n_pwr_req fall, and the regulator switches
       VDD_RING off. rst_n rises before clk restarts: iso_n is still 1, so every clamp passes the
       unpowered slices' outputs, and the synchronizer never sampled 0, so the sequencer stays in
       ON with the ports open. With one to three edges the clamps reopen until the 4th edge.
     - serious
     - The clock rule stays: at least eight rising clk edges with rst_n low before it rises, from
       power-on too, stated in Interface, the integration notes and the README's known limits.
     - tests/fourstate_reset (clk stopped in traffic, eight edges, release with no unknown; a
       release after two edges must fail), and the ECO bench's check at every release of rst_n
       (eco/reset_isolation/tb.patch), runs 043 and 045
   * - E2
     - rst_n is a reset crossing, which may reach only synchronizer chains. After the ECO it
       reaches the spine stop registers, slices_idle, the context access response and the BIST
       control through the clamps, so sign-off's crossings check fails.
     - serious
     - The ECO's configuration lists that crossing as an entry of its own with its reason: the
       clamps close asynchronously, every register they reach is reset by the 4th edge before it
       is read, and the release cannot move pass.
     - tests/fourstate_reset (rst_n falling in traffic at several phases of the clk cycle, nothing
       captured in edges 1 to 3 surviving), the crossings entry of the ECO's sign-off run
       (signoff/rcm_top_reset_isolation.toml), runs 043, 044 and 045
   * - E3
     - The slice scan outputs reach scan_out through the clamps. In func, func_off and mbist
       scan_out keeps its 50% output delay, so the path from rst_n has 416 ps, and the existing
       rst_n net, by the review's estimate along the spine to the far clamps, misses that by
       about 100 ps.
     - serious
     - rst_n gets a repeater chain of its own along the spine, the pass gate is sized for the
       iso_n path, and the paths are reported at SS before sign-off. Only if scan_out still
       misses does it get a bound of its own from rst_n where scan_mode is 0, with its reason,
       never a full false path.
     - the ECO stage's timing report of the rst_n paths at SS in func, func_off and mbist (44 ps
       in hand to scan_out, 22 ps to the registers), and the slack of the ECO's sign-off run
       (+27.0 ps at SS), runs 043, 044 and 045; no bound of its own was needed
   * - E4
     - The routed top has no free sites, since fill and decap cells fill every gap and the rows
       beside the pass gates are abutted. New cells cannot be placed without removing cells of
       the start database, and the stock fill removal renames every fill cell.
     - serious
     - Each new cell replaces only the fill and decap cells under it, found by query, and only
       those gaps are filled again. Sign-off leaves fill out of its frozen comparison and fails an
       except name that matches no change, so the 17 replaced cells are listed in the ECO's
       report in place of its [frozen] table. Its goals count cells without fill.
     - the frozen check and the goals of the ECO's sign-off run (12 cells added, none moved, 16
       nets routed again), runs 043, 044 and 045
   * - E5
     - The far clamps close some hundreds of picoseconds after rst_n falls, and n_pwr_req falls
       after its own path, with nothing ordering them. The clamps do not close within a gate
       delay, and a regulator that follows n_pwr_req at once can cut a slice whose clamp still
       passes.
     - minor
     - The regulator keeps VDD_RING up for one clk period (833 ps, the bound on both paths)
       after n_pwr_req falls. The plan gives the closing delay as bounded by that period.
     - the ECO stage's timing report of the rst_n paths at SS (the far pass nets at 232 ps, the
       registers behind them within 784 ps), and the slack of the ECO's sign-off run, runs 043,
       044 and 045
   * - G1
     - The grade was planned as a drop-in whose views alone are swapped. The locked RTL makes
       n_axi_clk by dividing clk by two, so it runs at 700 MHz, not 600 MHz, and the outside time
       falls on every interface: north 749.7 to 642.6 ps, west 416.5 to 357 ps, east 333.2 to
       285.6 ps. An AXI master that uses 700 ps of its 749.7 ps misses by 57 ps.
     - serious
     - The grade keeps the footprint (outlines, pins, bumps, placement) but not the interface
       timing. The host fabric and the DMA engines run at 1.4 GHz and the AXI master at 700 MHz,
       and the plan, Interface and the integration notes give each grade's outside times in ps.
     - flat timing of the grade at 714 ps and 1.428 ns in ``make signoff-1400``, the grade's
       hand-off SDC in build/handoff_1400 and the hand-off timing check on it, with the integration
       notes' tables checked against its port delays, runs 051 and 053
   * - G2
     - scan_out keeps its 50% output delay in every mode, so it has 357 ps inside the block at
       714 ps. rst_n reaches scan_out[26] in 372 ps in release 1.1, and a slice's last scan flop
       met flat timing through its clamp to scan_out by 44 ps at 833 ps, about -15 ps at 714 ps.
       Both paths carry the hold buffers that keep port hold at FF near +6 ps.
     - serious
     - Both paths are reported at SS and FF from the first placement and are closed by cells and
       buffering first. Only if they still miss do they get a setup bound of their own where
       scan_mode is 0, with its written reason, keeping hold, never a full false path.
     - the grade's placed and routed timing reports of the rst_n and scan_out paths at SS and FF,
       and the top's sign-off in func and mbist in ``make signoff-1400`` (``make reset-timing-1400``),
       runs 049 and 053: +1.5 ps at SS and +72.2 ps of hold at FF on the final top, no bound of
       their own
   * - G3
     - The plan let the slice's utilization rise above 63% in the fixed outline and only report it.
       The slice was 62.9% placed and 64.6% routed in release 1.1, and at 714 ps the faster adder,
       the buffering and the hold repair add cells.
     - serious
     - 63% within 3 points stays a pass or fail figure of the grade, placed and routed. Speed
       comes from threshold swaps first, which cost no area, and sizing, buffering and hold repair
       are held to the 241 um\ :sup:`2` left on the routed slice. A miss is listed as pending with
       its figure.
     - the grade's measured utilization of the placed and the routed slice in
       ``make signoff-1400``, run 053: 63.4% placed and 65.1% routed
   * - G4
     - Rebuilding rst_n's buffering cannot find the 97 ps that the rst_n-to-stop paths lack at
       714 ps (784 ps of 806 in release 1.1, against 687). The far pass gates are 346 um from the
       pin, about 160 ps of repeated M6 wire at 0.46 ps/um, so rst_n needs about 180 ps to the far
       pass nets however it is buffered.
     - minor
     - The budget is split into about 180 ps from the pin to the pass nets and about 505 ps from
       them through the clamps and merges to the stop registers, and the clamp-to-stop logic is
       the first place for faster cells.
     - the grade's timing report of rst_n to the pass nets and to the stop registers at SS, and the
       top's sign-off in ``make signoff-1400``, runs 049 and 053: 194.7 ps to the farthest pass
       net, +74.2 ps to the registers
   * - 1.3-S1
     - In A1 rst_n reaches the pass nets, n_pwr_req, scan_out and the registers only through the
       spare flop's asynchronous arc. OpenSTA does not time preset and clear arcs by default, so the
       rst_n bounds would match only the recovery check and sign-off would pass with none of A1's
       bounds checked.
     - serious
     - A1's mode constraints set ``sta_preset_clear_arcs_enabled``, so sign-off, the ECO's reports
       and the hand-off SDC time through the arcs; a report group that finds no path fails.
     - ``make reset-timing-a1`` (every group has a path in func, func_off and mbist at SS and FF;
       rst_n reaches the three flops' pins in 148.5 ps at SS), A1's hand-off SDC check with its bad
       case without the setting, and A1's sign-off slack, runs 060 and 061
   * - 1.3-S2
     - Once timed, rst_n's paths through the clamps to the registers behind them gain the spare
       flop, a mux and an inverter, about 190 ps that no metal-only change wins back: about 974 ps
       against 806; scan_out about 560 ps against 416.5.
     - serious
     - One period stays on rst_n to the pass nets, n_pwr_req, the gated handshakes and every
       register reset reaches directly; two periods through the clamps, with the plan's reason;
       scan_out its own bound where scan_mode is 0. A0's flow keeps 200 ps on reset's tree.
     - A0's margin report (room for A1 273.1 ps on reset's tree, 244.1 ps on reset_next) and A1's
       reset report at SS: through the clamps +598.1 ps, to scan_out +174.4 ps, through reset's
       tree +45.8 ps; A1's sign-off slack, runs 059, 060 and 061
   * - 1.3-S3
     - With the clock rule gone, the ports are wrong at the first edge: a ready cleared by
       reset_next stays 1 until edge 1, and with clk stopped the port registers and the two gates'
       latches keep pre-reset values into the first edge after release.
     - serious
     - The seven stream handshakes and both gates' enables are gated with NOT reset by spares beside
       them, within their port budgets; the interface states the asynchronous assertion's race.
     - A1's reset cases (clk stopped throughout, a 200 ps pulse in traffic, a release after one
       edge) pass on A1's netlist and fail on A0's (``tools/run_sims.sh reset_a1``), and A1's reset
       report: handshakes from the reset register +186.2 ps at SS, runs 060 and 061
   * - 1.3-S4
     - Release 1.1's reset checks expect its release after two edges and its short-reset injection to
       fail; on A1 both pass, so the reset script would count a wrong bad case.
     - moderate
     - On A1 those two are good cases; A1's bad cases are its own new cases run on A0's netlist.
     - ``tools/run_sims.sh reset_a1``: release 1.1's 22 checks, the three new cases and the two
       former bad cases pass on A1; the three new cases fail on A0 at their own checks, runs 060 and
       061
   * - 1.3-S5
     - Nothing bounds rst_n's low time without the clock rule; a pulse near the asynchronous pins'
       pulse-width limit, skewed across flops in different groups, can set the reset flop without
       clearing the first stage.
     - moderate
     - The interface gives a minimum low time of 200 ps at the pin; the synchronizer group holds
       three SLVT flops with asynchronous set and clear side by side; the short-pulse case uses the
       minimum.
     - A1's reset report of rst_n's arrival at each asynchronous pin (the three flops within
       0.1 ps), the spare check's synchronizer groups (three SLVT flops within 5 um), and the
       200 ps case, runs 059, 060 and 061
   * - 1.3-S6
     - ASAP7's cell pins are on M1 and routing starts at M2, so reconnecting a spare changes V1, below
       the first routing layer: an XOR below M2 would fail a correct metal-only ECO.
     - minor
     - The XOR compares the front-end layers and M1, and lists the via and metal layers that differ.
     - ``make xor-a1`` (front-end and M1 identical; V1 to M7 differ) and its cases (a cell moved by one
       site, a master swapped), runs 060 and 061
   * - 1.3-S7
     - A1's three functional synchronizer flops are not scannable, and scan_mode selects A0's
       synchronizer and holds pass and n_pwr_req high, so they and the logic only they drive cannot
       be tested, yet would be listed as spares.
     - minor
     - The scan check records them, with A1's two copies of the reset register, as untested logic
       with that reason, not as spares.
     - the scan check on A1's netlist (scripts/scan_coverage.py), run 061
   * - 1.4-D1
     - Four rings hold queued hand-offs behind a stalled engine when BIST_CTRL = 0x3 is written; the
       hand-off unit then reads u_desc through the BIST mux, and eight work items leave with 128
       zero bits.
     - serious
     - While BIST select is 1 each slice holds its event and return paths, prefetch and hand-off
       units in reset from the edge that switches its SRAM muxes, and drops what reaches it.
     - +test=event_order (bist_traffic, case A), release 1.4's sign-off bench
   * - 1.4-D2
     - A return taken by w_ret between two cycles before and one after the BIST_CTRL write's edge is
       written into u_desc after the SRAM went to BIST, and index 2's work item carries index 0's
       descriptor or zeros.
     - serious
     - As 1.4-D1: the return is dropped, and no work item follows.
     - +test=event_order (bist_traffic, case B at E-2 to E+1)
   * - 1.4-D3
     - A doorbell taken at E+3 to E+6 after the BIST_CTRL write reaches its fetch decision after the
       one-cycle clear of the outstanding records, so slot 1 stays in state 1 for good after the
       first context write.
     - serious
     - The records are held clear for as long as select is 1, and the doorbell is dropped.
     - +test=event_order (bist_doorbell, E-2 to E+8)
   * - 1.4-D4
     - A return held on the return bus behind slice 6's returns is overtaken by a CTX_CMD read of its
       ring in slice 7, which shows the slot in state 1.
     - serious
     - The top counts returns on their way to each slice, and an access waits for those taken before
       it, as for doorbells and completions.
     - +test=event_order (access_return)
   * - 1.4-D5
     - The slice's func and views SDC fix the BIST select flops' inverted output at 0, so they time
       the BIST configuration, and mbist the functional one.
     - serious
     - Case analysis on each select flop's QN with the value that gives select 0 (func, views) or 1
       (mbist).
     - ``make check-case-analysis`` and its cases (the released files fail)
   * - 1.4-D6
     - Software writes BIST_CTRL = 0 within about 15 cycles of the start, before the spine has
       drained, and an event from before BIST reaches a slice after it.
     - minor
     - None in the RTL: the interface has software write select 0 only after done, which March C-
       on 256 words takes thousands of cycles to reach.
     - Interface, section Memory BIST
