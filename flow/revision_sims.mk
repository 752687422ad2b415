# Simulations of release 1.3 on revision A0's slice and top and on revision A1's top, as release 1.1
# runs them, each in a folder of its own under build/sims_a, and the scan coverage of each level

SIMS_A_OUT := build/sims_a
SIMS_A0_SLICE := build/rcm_slice_a0/out/rcm_slice.v
SIMS_A0_TOP := build/rcm_top_a0/out/rcm_top.v
SIMS_A1_TOP := build/rcm_top_a1/out/rcm_top.v
SIMS_RELEASE_10_TOP := build/rcm_top/out/rcm_top.v
CHAINS_rcm_slice_a0 := build/rcm_slice_a0/flow/reports/asap7/rcm_slice_a0/base/scan_chains.txt
CHAINS_rcm_top_a0 := build/rcm_top_a0/flow/reports/asap7/rcm_top_a0/base/scan_chains.txt
A1_ECO_REPORT := build/rcm_top_a1/reports/eco.txt

# ID register of each revision
ID_A0 := 52434DA0
ID_A1 := 52434DA1

# The hand-off of each revision copies its slices-off run from here (flow/revision_checks.mk)
OFFSIM_A0 := $(SIMS_A_OUT)/a0/offsim/offsim_netlist
OFFSIM_A1 := $(SIMS_A_OUT)/a1/offsim/offsim_netlist

# The slices-off bench reads the sequencer's state from the top's state flops, named in both
# revisions as in release 1.1
OFFSIM_STATE_A := {~offsim_tb.dut.\u_power_seq.state[2]$$_DFF_P_ .QN, ~offsim_tb.dut.\u_power_seq.state[1]$$_DFF_P_ .QN, \
	~offsim_tb.dut.\u_power_seq.state[0]$$_DFF_P_ .QN}
offsim_state_check = test "$$(grep -cE '^ *\w+ \\u_power_seq\.state\[[0-2]\]\$$_DFF_P_ ' $(1))" = 3 \
	|| { echo "$(1) lacks the state flops that the slices-off bench reads"; exit 1; }

# Every run takes A0's slice; A1 keeps A0's chains, since its ECO changes metal only.
# $(call sims_a,FOLDER,TOP,TOP BEFORE,ID,RUN)
sims_a = env THREADS=$(THREADS) NETLIST_TOP=$(2) NETLIST_SLICE=$(SIMS_A0_SLICE) NETLIST_TOP_BEFORE=$(3) \
	CHAINS_TOP=$(CHAINS_rcm_top_a0) CHAINS_SLICE=$(CHAINS_rcm_slice_a0) EXPECT_ID=$(4) \
	NETLIST_STATE='$(OFFSIM_STATE_A)' BUILD=$(SIMS_A_OUT)/$(1) bash tools/run_sims.sh $(5)

# Scan coverage: every sequential cell that is not a scan flop in a chain is listed with its
# reason, and any other one fails
SCAN_COVERAGE_LIBERTY := $(LIBERTY_typical) $(MACRO_LIBERTY_typical_rcm_top_a0)
# Chains are traced with scan_en high, and the untested logic with scan_mode high where the level has it.
# $(call scan_coverage,NETLIST,CHAINS,REPORT)
scan_coverage = echo "scan coverage of $(1), listed in $(SIMS_A_OUT)/$(3)" && mkdir -p $(dir $(SIMS_A_OUT)/$(3)) \
	&& python3 scripts/scan_coverage.py --netlist $(1) --chains $(2) $(addprefix --liberty ,$(SCAN_COVERAGE_LIBERTY)) \
	--block rcm_slice --shift scan_en=1 --report $(SIMS_A_OUT)/$(3)

.PHONY: scan-coverage-a0-slice scan-coverage-a0-top scan-coverage-a1 scan-coverage-cases
scan-coverage-a0-slice:
	@$(call scan_coverage,$(SIMS_A0_SLICE),$(CHAINS_rcm_slice_a0),a0/scan_coverage_slice.txt)

scan-coverage-a0-top:
	@$(call scan_coverage,$(SIMS_A0_TOP),$(CHAINS_rcm_top_a0),a0/scan_coverage_top.txt) --hold scan_mode=1

# A1's five connected flops are the core reset's three and the reset register's two copies
scan-coverage-a1:
	@$(call scan_coverage,$(SIMS_A1_TOP),$(CHAINS_rcm_top_a0),a1/scan_coverage_top.txt) \
		--hold scan_mode=1 --eco-report $(A1_ECO_REPORT) --untested 5

# Bad inputs: a plain flop outside the chain, a chain shorter than its report and a connected
# spare flop that the ECO report does not name
SCAN_COVERAGE_CASES := tests/cases/scan_coverage
scan-coverage-cases:
	@$(call scan_coverage,$(SCAN_COVERAGE_CASES)/plain_flop.v,$(SCAN_COVERAGE_CASES)/chains.txt,cases/plain_flop.txt) \
		--expect 'u_core.extra$$_DFF_P_ (DFFHQNx1_ASAP7_75t_R): ff that is not a scan flop in a chain'
	@$(call scan_coverage,$(SCAN_COVERAGE_CASES)/good.v,$(SCAN_COVERAGE_CASES)/chains_wrong_length.txt,cases/wrong_length.txt) \
		--expect 'traced 2 flops and 0 lockups, the report 3 and 0'
	@$(call scan_coverage,$(SCAN_COVERAGE_CASES)/eco.v,$(SCAN_COVERAGE_CASES)/chains.txt,cases/eco_flop_unnamed.txt) \
		--hold scan_mode=1 --eco-report $(SCAN_COVERAGE_CASES)/eco_flop_unnamed.txt --expect 'spare flop that drives logic, named by no ECO report'

# Scan shift through every chain, with the level's scan coverage in the same run
.PHONY: scansim-a0-slice scansim-a0-top scansim-a1-top
scansim-a0-slice:
	@$(call scan_coverage,$(SIMS_A0_SLICE),$(CHAINS_rcm_slice_a0),a0/scan_coverage_slice.txt); coverage=$$?; \
	$(call sims_a,a0/scansim_slice,$(SIMS_A0_TOP),,$(ID_A0),scansim rcm_slice) && test $$coverage -eq 0

scansim-a0-top:
	@$(call scan_coverage,$(SIMS_A0_TOP),$(CHAINS_rcm_top_a0),a0/scan_coverage_top.txt) --hold scan_mode=1; coverage=$$?; \
	$(call sims_a,a0/scansim_top,$(SIMS_A0_TOP),,$(ID_A0),scansim rcm_top) && test $$coverage -eq 0

scansim-a1-top:
	@$(call scan_coverage,$(SIMS_A1_TOP),$(CHAINS_rcm_top_a0),a1/scan_coverage_top.txt) \
		--hold scan_mode=1 --eco-report $(A1_ECO_REPORT) --untested 5; coverage=$$?; \
	$(call sims_a,a1/scansim_top,$(SIMS_A1_TOP),,$(ID_A1),scansim rcm_top) && test $$coverage -eq 0

# Four-state runs, which read each revision's ID. A1's reset asserts with no clock, so its
# handshakes and n_axi_clk are known from power-on, not from the 3rd and 5th edges. The bad cases:
# A0's netlist told to expect A1's ID fails at the ID read, and A0's netlist held to A1's table
# fails at the table.
.PHONY: fourstate-a0 fourstate-a1 fourstate-a0-wrong-id fourstate-a0-a1-table
fourstate-a0:
	$(call sims_a,a0/fourstate,$(SIMS_A0_TOP),,$(ID_A0),fourstate netlist)

fourstate-a1:
	ASYNC_RESET=1 $(call sims_a,a1/fourstate,$(SIMS_A1_TOP),,$(ID_A1),fourstate netlist)

fourstate-a0-a1-table:
	! ASYNC_RESET=1 $(call sims_a,a0/fourstate_a1_table,$(SIMS_A0_TOP),,$(ID_A0),fourstate netlist)
	grep -q '^FAIL reset_values_from_table_edges' $(SIMS_A_OUT)/a0/fourstate_a1_table/fourstate_netlist/sim.log
	@echo "fourstate-a0-a1-table: A0's handshakes are unknown with rst_n low before the 3rd edge, and fail A1's table"

fourstate-a0-wrong-id:
	! $(call sims_a,a0/fourstate_wrong_id,$(SIMS_A0_TOP),,$(ID_A1),fourstate netlist)
	grep -q '^FAIL id_after_reset ID 52434da0, expected 52434da1' $(SIMS_A_OUT)/a0/fourstate_wrong_id/fourstate_netlist/sim.log
	@echo "fourstate-a0-wrong-id: A0's netlist reads 52434DA0 where A1's ID is expected, and fails"

# BIST with clean memories and with one stuck bit, which must be reported
.PHONY: bistsim-a0 bistsim-a1
bistsim-a0:
	$(call sims_a,a0/bistsim,$(SIMS_A0_TOP),,$(ID_A0),bistsim netlist)

bistsim-a1:
	$(call sims_a,a1/bistsim,$(SIMS_A1_TOP),,$(ID_A1),bistsim netlist)

# Slices-off on the final netlist, on one simulating thread as the release runs it. The bad case
# is A0's netlist told to expect A1's ID, where the bench stops at the ID read.
.PHONY: offsim-a0 offsim-a1 offsim-a0-wrong-id
offsim-a0:
	@$(call offsim_state_check,$(SIMS_A0_TOP))
	$(call sims_a,a0/offsim,$(SIMS_A0_TOP),,$(ID_A0),offsim netlist)

offsim-a1:
	@$(call offsim_state_check,$(SIMS_A1_TOP))
	$(call sims_a,a1/offsim,$(SIMS_A1_TOP),,$(ID_A1),offsim netlist)

offsim-a0-wrong-id:
	! $(call sims_a,a0/offsim_wrong_id,$(SIMS_A0_TOP),,$(ID_A1),offsim netlist)
	grep -q '^FAIL id_after_reset ID 52434da0, expected 52434da1' $(SIMS_A_OUT)/a0/offsim_wrong_id/offsim_netlist/sim.log
	@echo "offsim-a0-wrong-id: A0's netlist reads 52434DA0 where A1's ID is expected, and fails"

# Reset isolation. A0 runs release 1.1's checks, whose case from before the ECO keeps release 1.0's
# top, whose clamps don't see rst_n. A1 runs its own cases, with A1's bad cases on A0's top.
.PHONY: reset-a0 reset-a1
reset-a0:
	$(call sims_a,a0/reset,$(SIMS_A0_TOP),$(SIMS_RELEASE_10_TOP),$(ID_A0),reset)

reset-a1:
	$(call sims_a,a1/reset,$(SIMS_A1_TOP),$(SIMS_A0_TOP),$(ID_A1),reset_a1)

# Every simulation of each revision, each run to its end, with its time
SIMS_A0 := scan-coverage-cases scansim-a0-slice scansim-a0-top fourstate-a0 fourstate-a0-wrong-id bistsim-a0 \
	reset-a0 offsim-a0-wrong-id offsim-a0
SIMS_A1 := scansim-a1-top fourstate-a1 fourstate-a0-a1-table bistsim-a1 reset-a1 offsim-a1

# $(call sims_a_all,NAME,TARGETS)
define sims_a_all
@mkdir -p $(SIMS_A_OUT) && rm -f $(SIMS_A_OUT)/$(1).summary
+@for target in $(2); do \
	start=$$(date +%s); echo "== $$target"; \
	$(MAKE) --no-print-directory $$target && verdict=PASS || verdict=FAIL; \
	printf '%-24s %s %6d s\n' $$target $$verdict $$(( $$(date +%s) - start )) >> $(SIMS_A_OUT)/$(1).summary; \
done
@cat $(SIMS_A_OUT)/$(1).summary
@failures=$$(grep -vc ' PASS ' $(SIMS_A_OUT)/$(1).summary); \
echo "$(1): $$(grep -c ' PASS ' $(SIMS_A_OUT)/$(1).summary) passed, $$failures failed"; test $$failures -eq 0
endef

.PHONY: sims-a0 sims-a1
sims-a0:
	$(call sims_a_all,sims-a0,$(SIMS_A0))

sims-a1:
	$(call sims_a_all,sims-a1,$(SIMS_A1))
