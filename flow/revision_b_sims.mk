# Simulations of release 1.4 on revision B0's slice and top, as release 1.3 runs them on A0 and A1,
# each in a folder of its own under build/sims_b, and the scan coverage of each level

SIMS_B_OUT := build/sims_b
SIMS_B0_SLICE := build/rcm_slice_b0/out/rcm_slice.v
SIMS_B0_TOP := build/rcm_top_b0/out/rcm_top.v
CHAINS_rcm_slice_b0 := build/rcm_slice_b0/flow/reports/asap7/rcm_slice_b0/base/scan_chains.txt
CHAINS_rcm_top_b0 := build/rcm_top_b0/flow/reports/asap7/rcm_top_b0/base/scan_chains.txt

# ID register of B0, and A1's for the bad cases
ID_B0 := 52434DB0
ID_B0_WRONG := $(ID_A1)

# The hand-off copies the slices-off run from here (flow/revision_b_checks.mk)
OFFSIM_B0 := $(SIMS_B_OUT)/b0/offsim/offsim_netlist

# A1's bad reset cases need a top whose core reset asserts only on clk edges. A0's is not built in
# release 1.4, so they run on release 1.0's, whose clamps don't see rst_n either.
SIMS_B0_TOP_BEFORE := $(SIMS_RELEASE_10_TOP)

# Every run takes B0's slice; the sequencer's state flops are named as in release 1.1
# $(call sims_b0,FOLDER,TOP,ID,RUN)
sims_b0 = env THREADS=$(THREADS) NETLIST_TOP=$(2) NETLIST_SLICE=$(SIMS_B0_SLICE) NETLIST_TOP_BEFORE=$(SIMS_B0_TOP_BEFORE) \
	CHAINS_TOP=$(CHAINS_rcm_top_b0) CHAINS_SLICE=$(CHAINS_rcm_slice_b0) EXPECT_ID=$(3) \
	NETLIST_STATE='$(OFFSIM_STATE_A)' BUILD=$(SIMS_B_OUT)/$(1) bash tools/run_sims.sh $(4)

# Scan coverage, as A0's and A1's (scan_coverage of flow/revision_sims.mk) with B0's Liberty. The
# core reset's three flops with asynchronous set and clear are left out of the chains by the flow
# (SCAN_UNSCANNED of flow/rcm_top_b0/config.mk), so they and what only they drive are untested.
SCAN_COVERAGE_LIBERTY_B0 := $(LIBERTY_typical) $(MACRO_LIBERTY_typical_rcm_top_b0)
B0_UNSCANNED := u_core_reset.stage0$$_DFF_PN0_ u_core_reset.stage1$$_DFF_PN1_ u_core_reset.reset_q$$_DFF_PN0_
# $(call scan_coverage_b0,NETLIST,CHAINS,REPORT)
scan_coverage_b0 = echo "scan coverage of $(1), listed in $(SIMS_B_OUT)/$(3)" && mkdir -p $(dir $(SIMS_B_OUT)/$(3)) \
	&& python3 scripts/scan_coverage.py --netlist $(1) --chains $(2) $(addprefix --liberty ,$(SCAN_COVERAGE_LIBERTY_B0)) \
	--block rcm_slice --shift scan_en=1 --report $(SIMS_B_OUT)/$(3)
scan_coverage_b0_top = $(call scan_coverage_b0,$(SIMS_B0_TOP),$(CHAINS_rcm_top_b0),b0/scan_coverage_top.txt) \
	--hold scan_mode=1 $(addprefix --unscanned ',$(addsuffix ',$(B0_UNSCANNED))) --untested 3

.PHONY: scan-coverage-b0-slice scan-coverage-b0-top scan-coverage-b0-cases
scan-coverage-b0-slice:
	@$(call scan_coverage_b0,$(SIMS_B0_SLICE),$(CHAINS_rcm_slice_b0),b0/scan_coverage_slice.txt)

scan-coverage-b0-top:
	@$(call scan_coverage_b0_top)

# Bad inputs: release 1.3's (scan-coverage-cases, whose Liberty holds A0's slice view), and of the
# flops that the flow leaves out, one unnamed and one named that is in a chain. The good case names
# the one left out.
scan-coverage-b0-cases:
	@$(call scan_coverage_b0,$(SCAN_COVERAGE_CASES)/plain_flop.v,$(SCAN_COVERAGE_CASES)/chains.txt,cases/plain_flop.txt) \
		--expect 'u_core.extra$$_DFF_P_ (DFFHQNx1_ASAP7_75t_R): ff that is not a scan flop in a chain'
	@$(call scan_coverage_b0,$(SCAN_COVERAGE_CASES)/good.v,$(SCAN_COVERAGE_CASES)/chains_wrong_length.txt,cases/wrong_length.txt) \
		--expect 'traced 2 flops and 0 lockups, the report 3 and 0'
	@$(call scan_coverage_b0,$(SCAN_COVERAGE_CASES)/eco.v,$(SCAN_COVERAGE_CASES)/chains.txt,cases/eco_flop_unnamed.txt) \
		--hold scan_mode=1 --eco-report $(SCAN_COVERAGE_CASES)/eco_flop_unnamed.txt --expect 'spare flop that drives logic, named by no ECO report'
	@$(call scan_coverage_b0,$(SCAN_COVERAGE_CASES)/unscanned.v,$(SCAN_COVERAGE_CASES)/chains.txt,cases/unscanned.txt) \
		--hold scan_mode=1 --unscanned 'u_core_reset.reset_q$$_DFF_PN0_' --untested 1
	@$(call scan_coverage_b0,$(SCAN_COVERAGE_CASES)/unscanned.v,$(SCAN_COVERAGE_CASES)/chains.txt,cases/unscanned_unnamed.txt) \
		--hold scan_mode=1 --expect 'u_core_reset.reset_q$$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R): ff that is not a scan flop in a chain'
	@$(call scan_coverage_b0,$(SCAN_COVERAGE_CASES)/unscanned.v,$(SCAN_COVERAGE_CASES)/chains.txt,cases/unscanned_chained.txt) \
		--hold scan_mode=1 --unscanned 'u_core_reset.reset_q$$_DFF_PN0_' --unscanned 'u_core.q1$$_DFF_P_' \
		--expect 'u_core.q1$$_DFF_P_, named as left out of the chains, is in chain scan_in[0]'

# Scan shift through every chain, with the level's scan coverage in the same run
.PHONY: scansim-b0-slice scansim-b0-top
scansim-b0-slice:
	@$(call scan_coverage_b0,$(SIMS_B0_SLICE),$(CHAINS_rcm_slice_b0),b0/scan_coverage_slice.txt); coverage=$$?; \
	$(call sims_b0,b0/scansim_slice,$(SIMS_B0_TOP),$(ID_B0),scansim rcm_slice) && test $$coverage -eq 0

scansim-b0-top:
	@$(call scan_coverage_b0_top); coverage=$$?; \
	$(call sims_b0,b0/scansim_top,$(SIMS_B0_TOP),$(ID_B0),scansim rcm_top) && test $$coverage -eq 0

# Four-state run with A1's reset table, since B0's reset asserts with no clock as A1's does. The bad
# case is B0's netlist told to expect A1's ID, which fails at the ID read.
.PHONY: fourstate-b0 fourstate-b0-wrong-id
fourstate-b0:
	ASYNC_RESET=1 $(call sims_b0,b0/fourstate,$(SIMS_B0_TOP),$(ID_B0),fourstate netlist)

fourstate-b0-wrong-id:
	! ASYNC_RESET=1 $(call sims_b0,b0/fourstate_wrong_id,$(SIMS_B0_TOP),$(ID_B0_WRONG),fourstate netlist)
	grep -q '^FAIL id_after_reset ID 52434db0, expected 52434da1' $(SIMS_B_OUT)/b0/fourstate_wrong_id/fourstate_netlist/sim.log
	@echo "fourstate-b0-wrong-id: B0's netlist reads 52434DB0 where A1's ID is expected, and fails"

# BIST with clean memories and with one stuck bit, which must be reported
.PHONY: bistsim-b0
bistsim-b0:
	$(call sims_b0,b0/bistsim,$(SIMS_B0_TOP),$(ID_B0),bistsim netlist)

# Slices-off on the final netlist, on one simulating thread as the release runs it. The bad case is
# B0's netlist told to expect A1's ID, where the bench stops at the ID read.
.PHONY: offsim-b0 offsim-b0-wrong-id
offsim-b0:
	@$(call offsim_state_check,$(SIMS_B0_TOP))
	$(call sims_b0,b0/offsim,$(SIMS_B0_TOP),$(ID_B0),offsim netlist)

offsim-b0-wrong-id:
	! $(call sims_b0,b0/offsim_wrong_id,$(SIMS_B0_TOP),$(ID_B0_WRONG),offsim netlist)
	grep -q '^FAIL id_after_reset ID 52434db0, expected 52434da1' $(SIMS_B_OUT)/b0/offsim_wrong_id/offsim_netlist/sim.log
	@echo "offsim-b0-wrong-id: B0's netlist reads 52434DB0 where A1's ID is expected, and fails"

# A1's reset cases on B0's top, which must pass there, and A1's bad cases on release 1.0's top
.PHONY: reset-b0
reset-b0:
	$(call sims_b0,b0/reset,$(SIMS_B0_TOP),$(ID_B0),reset_a1)

# Every simulation of B0, each run to its end, with its time
SIMS_B0 := scan-coverage-b0-cases scansim-b0-slice scansim-b0-top fourstate-b0 \
	fourstate-b0-wrong-id bistsim-b0 reset-b0 offsim-b0-wrong-id offsim-b0

# $(call sims_b_all,NAME,TARGETS)
define sims_b_all
@mkdir -p $(SIMS_B_OUT) && rm -f $(SIMS_B_OUT)/$(1).summary
+@for target in $(2); do \
	start=$$(date +%s); echo "== $$target"; \
	$(MAKE) --no-print-directory $$target && verdict=PASS || verdict=FAIL; \
	printf '%-24s %s %6d s\n' $$target $$verdict $$(( $$(date +%s) - start )) >> $(SIMS_B_OUT)/$(1).summary; \
done
@cat $(SIMS_B_OUT)/$(1).summary
@failures=$$(grep -vc ' PASS ' $(SIMS_B_OUT)/$(1).summary); \
echo "$(1): $$(grep -c ' PASS ' $(SIMS_B_OUT)/$(1).summary) passed, $$failures failed"; test $$failures -eq 0
endef

.PHONY: sims-b0
sims-b0:
	$(call sims_b_all,sims-b0,$(SIMS_B0))
