# Own checks of the 1.4 GHz grade, as release 1.1 runs them, on the grade's final layouts and netlists

GRADE_CHECKS_OUT := build/grade_checks
GRADE_TOP_OUT := build/rcm_top_1400/out
GRADE_SLICE_DEF := $(GRADE_SLICE_OUT)/rcm_slice.def
GRADE_TOP_DEF := $(GRADE_TOP_OUT)/rcm_top.def
GRADE_SLICE_NETLIST := $(GRADE_SLICE_OUT)/rcm_slice.v
GRADE_TOP_NETLIST := $(GRADE_TOP_OUT)/rcm_top.v
GRADE_SIGNOFF_SLICE ?= $(SIGNOFF_OUT)/rcm_slice_1400
GRADE_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/rcm_top_1400

# Floorplan and scan targets
FLOORPLAN_LEF_rcm_slice_1400 := $(FLOORPLAN_LEF_rcm_slice)
FLOORPLAN_LEF_rcm_top_1400 := $(CELL_LEF) $(GRADE_SLICE_OUT)/rcm_slice.lef

# The grade's settings include the 1.2 GHz level's through GRADE_HOME, which the check does not
# resolve, so it reads a copy with the repository's path written in.
check_floorplan_1400 = mkdir -p $(GRADE_CHECKS_OUT) && sed 's|$$(GRADE_HOME)|$(CURDIR)|g' flow/$(1)/config.mk \
	> $(GRADE_CHECKS_OUT)/$(1)_config.mk && python3 scripts/check_floorplan.py \
	--settings $(GRADE_CHECKS_OUT)/$(1)_config.mk $(addprefix --lef ,$(FLOORPLAN_LEF_$(1)))

.PHONY: check-floorplan-1400-slice check-floorplan-1400-top check-floorplan-1400-final
check-floorplan-1400-slice: $(GRADE_SLICE_OUT)/placed.def
	$(call check_floorplan_1400,rcm_slice_1400) --def $<

check-floorplan-1400-top: $(GRADE_TOP_OUT)/placed.def
	$(call check_floorplan_1400,rcm_top_1400) --def $<

check-floorplan-1400-final: $(GRADE_SLICE_DEF)
	$(call check_floorplan_1400,rcm_slice_1400) --routed --def $<

# The grades share one footprint: the SRAMs in the slice and the slices in the top lie and turn as
# in release 1.0's layouts, which release 1.1's ECO kept. The bad case moves one SRAM.
check_grade_floorplan = python3 scripts/check_grade_floorplan.py --reference $(1) --def $(2) --master '$(3)'

.PHONY: check-floorplan-grade check-floorplan-grade-case
check-floorplan-grade: $(GRADE_SLICE_DEF) $(GRADE_TOP_DEF) $(SLICE_DEF) $(TOP_DEF)
	$(call check_grade_floorplan,$(SLICE_DEF),$(GRADE_SLICE_DEF),fakeram*); slice=$$?; \
	$(call check_grade_floorplan,$(TOP_DEF),$(GRADE_TOP_DEF),rcm_slice) && test $$slice -eq 0

check-floorplan-grade-case: $(SLICE_DEF)
	$(call check_grade_floorplan,$(SLICE_DEF),tests/cases/grade_floorplan_moved_sram.def,fakeram*) \
		--expect "u_desc.u_sram is at (58.330, 39.800) FN"

# Power intent: release 1.1's patched UPF on the grade's top, with the grade's slice abstract
UPF_LEF_1400 := $(filter-out build/rcm_slice/out/rcm_slice.lef,$(UPF_LEF)) $(GRADE_SLICE_OUT)/rcm_slice.lef

.PHONY: check-upf-1400
check-upf-1400: $(GRADE_RTL_COPY)/applied $(GRADE_TOP_NETLIST) $(GRADE_TOP_DEF)
	$(call check_upf,$(ECO_UPF),$(GRADE_TOP_NETLIST),$(GRADE_TOP_DEF),$(UPF_LEF_1400))

# Utilization placed and routed, channels, SLVT share, and the static drop of both grade levels
.PHONY: measure-1400-slice measure-1400-top
measure-1400-slice:
	$(MEASURE) utilization --def $(GRADE_SLICE_OUT)/placed.def --def $(GRADE_SLICE_DEF) $(addprefix --lef ,$(MEASURE_LEF))
	$(MEASURE) slvt --block-def $(GRADE_SLICE_DEF) --block rcm_slice

measure-1400-top:
	$(MEASURE) channels --def $(GRADE_TOP_DEF) --lef $(GRADE_SLICE_OUT)/rcm_slice.lef --block rcm_slice
	$(MEASURE) slvt --block-def $(GRADE_SLICE_DEF) --top-def $(GRADE_TOP_DEF) --block rcm_slice
	$(MEASURE) ir --block-report $(GRADE_SIGNOFF_SLICE)/report.json --top-report $(GRADE_SIGNOFF_TOP)/report.json \
		--top-def $(GRADE_TOP_DEF) --block rcm_slice

# Hand-off constraints and their timing, by the rules of flow/handoff_sdc.mk, with the grade's
# constraints by mode (shift has none of its own), layouts and slice views, under build/grade_checks/handoff
HANDOFF_1400_OUT := $(GRADE_CHECKS_OUT)/handoff
HANDOFF_TOP_rcm_slice_1400 := rcm_slice
HANDOFF_TOP_rcm_top_1400 := rcm_top
HANDOFF_SDC_MODES_rcm_slice_1400 := $(HANDOFF_SDC_MODES_rcm_slice)
HANDOFF_SDC_MODES_rcm_top_1400 := $(HANDOFF_SDC_MODES_rcm_top)
HANDOFF_CONSTRAINTS_rcm_slice_1400 := $(GRADE_SDC)
HANDOFF_CONSTRAINTS_rcm_top_1400 := $(GRADE_SDC)
HANDOFF_MODE_SDC_rcm_slice_1400_shift := constraints/rcm_slice_shift.sdc
HANDOFF_MODE_SDC_rcm_top_1400_shift := $(GRADE_RTL_COPY)/constraints/rcm_top_shift.sdc
HANDOFF_SIGNOFF_rcm_slice_1400 ?= $(GRADE_SIGNOFF_SLICE)
HANDOFF_SIGNOFF_rcm_top_1400 ?= $(GRADE_SIGNOFF_TOP)
HANDOFF_SLICE_OUT_rcm_top_1400 := $(GRADE_SLICE_OUT)
$(foreach level,$(GRADE_LEVELS),\
	$(eval HANDOFF_LAYOUT_$(level) := $(HANDOFF_BUILD)/$(level)/flow/results/asap7/$(level)/base/6_final.odb)\
	$(eval HANDOFF_SDC_OUT_$(level) := $(HANDOFF_1400_OUT)/sdc)\
	$(eval HANDOFF_STA_OUT_$(level) := $(HANDOFF_1400_OUT)/sta)\
	$(eval HANDOFF_LIBERTY_DIR_$(level) := $(HANDOFF_1400_OUT)/liberty))

# A grade level's layout lies under the level's name, not its design's, its top reads the grade's
# slice views, and its shift mode the shared file. These wrap the definitions of
# flow/handoff_sdc.mk, which every other level keeps unchanged.
$(eval handoff_layout_shared = $(value handoff_layout))
$(eval handoff_liberty_shared = $(value handoff_liberty))
$(eval handoff_mode_sdc_shared = $(value handoff_mode_sdc))
handoff_layout = $(or $(HANDOFF_LAYOUT_$(1)),$(call handoff_layout_shared,$(1)))
handoff_liberty = $(if $(HANDOFF_SLICE_OUT_$(1)),$(patsubst $(HANDOFF_BUILD)/rcm_slice/out/%,$(HANDOFF_SLICE_OUT_$(1))/%,\
	$(call handoff_liberty_shared,$(1),$(2))),$(call handoff_liberty_shared,$(1),$(2)))
handoff_mode_sdc = $(or $(HANDOFF_MODE_SDC_$(1)_$(2)),$(call handoff_mode_sdc_shared,$(1),$(2)))

$(eval $(call handoff_liberty_rules,$(HANDOFF_1400_OUT)/liberty))
$(foreach level,$(GRADE_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode)))))
$(foreach level,$(GRADE_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),$(foreach corner,$(HANDOFF_STA_CORNERS),\
	$(eval $(call handoff_sta_rules,$(level),$(mode),$(corner))))))

# The files that the modes source, and the patched copy that holds the top's
HANDOFF_SDC_FILES_1400 := $(call handoff_sdc_files,$(GRADE_LEVELS))
HANDOFF_STA_FILES_1400 := $(call handoff_sta_files,$(GRADE_LEVELS))
$(call handoff_sdc_files,rcm_slice_1400): $(SDC_FILES_rcm_slice_1400) $(HANDOFF_MODE_SDC_rcm_slice_1400_shift)
$(call handoff_sdc_files,rcm_top_1400): $(GRADE_RTL_COPY)/applied

.PHONY: handoff-sdc-1400 check-handoff-sta-1400
handoff-sdc-1400: $(HANDOFF_SDC_FILES_1400)

check-handoff-sta-1400: $(HANDOFF_STA_FILES_1400)
	python3 scripts/compare_handoff_sta.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		$(foreach level,$(GRADE_LEVELS),--signoff $(call handoff_top,$(level))=$(call handoff_signoff,$(level))/report.json) $^

# Flat timing of the grade's top with its slices, in every mode at both corners, on the netlists and
# parasitics of the grade's sign-off runs and the grade's hand-off constraints of the top. The rules
# of flow/measure.mk read the slice's run by the 1.2 GHz level's name, so the grade has its own.
FLAT_1400_OUT := $(GRADE_CHECKS_OUT)/flat
FLAT_1400_NETLISTS := $(GRADE_SIGNOFF_SLICE)/layout/final.v $(GRADE_SIGNOFF_TOP)/layout/final.v
flat_1400_spef = $(GRADE_SIGNOFF_TOP)/parasitics/$(FLAT_SPEF_$(1)).spef $(GRADE_SIGNOFF_SLICE)/parasitics/$(FLAT_SPEF_$(1)).spef
flat_1400_sdc = $(call handoff_sdc_out,rcm_top_1400)/rcm_top_$(1).sdc

define flat_1400_rules
$(FLAT_1400_OUT)/$(1)_$(2).txt: THREADS := $(MEASURE_THREADS)
$(FLAT_1400_OUT)/$(1)_$(2).txt: flow/scripts/flat_timing.tcl $(call flat_1400_sdc,$(1)) \
		$(wildcard $(FLAT_1400_NETLISTS) $(call flat_1400_spef,$(2)))
	mkdir -p $(FLAT_1400_OUT)
	FLAT_TOP=rcm_top FLAT_BLOCK=rcm_slice FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(call flat_1400_sdc,$(1)) \
	FLAT_LIBERTY="$(LIBERTY_$(2))" FLAT_NETLISTS="$(FLAT_1400_NETLISTS)" FLAT_SPEF="$(call flat_1400_spef,$(2))" \
	FLAT_INSERTION=$(FLAT_1400_OUT)/$(1)_$(2).insertion.tsv \
	$$(call router_script,flow/scripts/flat_timing.tcl,,$$@.part) > $(FLAT_1400_OUT)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(FLAT_1400_OUT)/$(1)_$(2).log; rm -f $$@.part; false; }
	mv $$@.part $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_1400_rules,$(mode),$(corner)))))

.PHONY: flat-timing-1400
flat-timing-1400: $(call flat_summaries,$(FLAT_1400_OUT))
	$(call flat_timing_commands,$(FLAT_1400_OUT))

# Simulations on the grade's netlists, each in a folder of its own. The reset bench's case from
# before the ECO keeps release 1.0's top, whose clamps don't see rst_n.
SIMS_1400_OUT := build/sims_1400
CHAINS_rcm_slice_1400 := build/rcm_slice_1400/flow/reports/asap7/rcm_slice_1400/base/scan_chains.txt
CHAINS_rcm_top_1400 := build/rcm_top_1400/flow/reports/asap7/rcm_top_1400/base/scan_chains.txt

# The slices-off bench reads the sequencer's state from the top's state flops, whose only output
# is inverted. The grade's synthesis names them as release 1.1's.
OFFSIM_STATE_1400 := {~offsim_tb.dut.\u_power_seq.state[2]$$_DFF_P_ .QN, ~offsim_tb.dut.\u_power_seq.state[1]$$_DFF_P_ .QN, \
	~offsim_tb.dut.\u_power_seq.state[0]$$_DFF_P_ .QN}

# $(call sims_1400,FOLDER,RUN)
sims_1400 = env THREADS=$(THREADS) NETLIST_TOP=$(GRADE_TOP_NETLIST) NETLIST_SLICE=$(GRADE_SLICE_NETLIST) \
	CHAINS_TOP=$(CHAINS_rcm_top_1400) CHAINS_SLICE=$(CHAINS_rcm_slice_1400) NETLIST_TOP_BEFORE=build/rcm_top/out/rcm_top.v \
	NETLIST_STATE='$(OFFSIM_STATE_1400)' BUILD=$(SIMS_1400_OUT)/$(1) bash tools/run_sims.sh $(2)

.PHONY: scansim-1400-slice scansim-1400-top bistsim-1400 fourstate-1400 offsim-1400 reset-1400
scansim-1400-slice:
	$(call sims_1400,scansim_slice,scansim rcm_slice)

scansim-1400-top:
	$(call sims_1400,scansim_top,scansim rcm_top)

fourstate-1400:
	$(call sims_1400,fourstate,fourstate netlist)

bistsim-1400:
	$(call sims_1400,bistsim,bistsim netlist)

offsim-1400:
	@test "$$(grep -cE '^ *\w+ \\u_power_seq\.state\[[0-2]\]\$$_DFF_P_ ' $(GRADE_TOP_NETLIST))" = 3 \
		|| { echo "offsim-1400: $(GRADE_TOP_NETLIST) lacks the state flops that the bench reads"; exit 1; }
	$(call sims_1400,offsim,offsim netlist)

reset-1400:
	$(call sims_1400,reset,reset)

# Equivalence with release 1.1's RTL
include tools/grade_checks.mk

# Every check above, in the order of make signoff, each run to its end. Those after reset-1400 read
# the grade's sign-off runs.
GRADE_CHECKS := check-floorplan-1400-slice check-floorplan-1400-top check-floorplan-1400-final \
	check-floorplan-grade check-floorplan-grade-case check-upf-1400 measure-1400-slice \
	equiv-rcm_slice_1400 equiv-rcm_top_1400 equiv-bad-rcm_top_1400 \
	scansim-1400-slice scansim-1400-top fourstate-1400 bistsim-1400 offsim-1400 reset-1400 \
	handoff-sdc-1400 flat-timing-1400 measure-1400-top check-handoff-sta-1400
GRADE_CHECKS_SUMMARY := $(GRADE_CHECKS_OUT)/check_1400.summary

.PHONY: check-1400
check-1400:
	@mkdir -p $(GRADE_CHECKS_OUT) && rm -f $(GRADE_CHECKS_SUMMARY)
	+@for check in $(GRADE_CHECKS); do \
		start=$$(date +%s); echo "== $$check"; \
		$(MAKE) --no-print-directory $$check && verdict=PASS || verdict=FAIL; \
		printf '%-28s %s %6d s\n' $$check $$verdict $$(( $$(date +%s) - start )) >> $(GRADE_CHECKS_SUMMARY); \
	done
	@cat $(GRADE_CHECKS_SUMMARY)
	@failures=$$(grep -vc ' PASS ' $(GRADE_CHECKS_SUMMARY)); \
	echo "check-1400: $$(grep -c ' PASS ' $(GRADE_CHECKS_SUMMARY)) passed, $$failures failed"; test $$failures -eq 0

# rst_n through the clamps and the slices' scan outputs to scan_out (G2, G4): on the placed top with
# estimated wires and on the final top with extracted ones, at SS (setup) and FF (hold), in the
# functional mode, and at SS in the other modes where scan_mode is 0
GRADE_TOP_RESULTS_DIR := build/rcm_top_1400/flow/results/asap7/rcm_top_1400/base
RESET_TIMING_1400 := $(foreach stage,place final,$(foreach corner,slow fast,build/rcm_top_1400/reports/reset_func_$(stage)_$(corner).txt)) \
	build/rcm_top_1400/reports/reset_func_off_final_slow.txt build/rcm_top_1400/reports/reset_mbist_final_slow.txt
reset_layout_place := $(GRADE_TOP_RESULTS_DIR)/3_place.odb
reset_layout_final := $(GRADE_TOP_RESULTS_DIR)/6_final.odb
reset_spef_place :=
reset_spef_final := $(GRADE_TOP_RESULTS_DIR)/6_final.spef
reset_tree_place := 0
reset_tree_final := 1

.PHONY: reset-timing-1400
reset-timing-1400: $(RESET_TIMING_1400)
	grep -h -E "^(mode|rst_n to the|rst_n through|slices')" $^

define reset_timing_rule
build/rcm_top_1400/reports/reset_$(1)_$(2)_$(3).txt: $$(reset_layout_$(2)) flow/scripts/1400/reset_timing.tcl
	mkdir -p build/rcm_top_1400/reports
	LIBERTY="$$(LIBERTY_$(3)) $$(MACRO_LIBERTY_$(3)_rcm_top_1400)" MODE_NAME=$(1) CORNER_NAME=$(3) \
	MODE_SDC=$$(GRADE_SDC)/rcm_top_$(1).sdc LAYOUT_SPEF=$$(reset_spef_$(2)) TREE=$$(reset_tree_$(2)) \
	$$(call router_script,flow/scripts/1400/reset_timing.tcl,$$<,$$@) > $$@.log 2>&1 || { tail -20 $$@.log; false; }
	grep -v -E "^(read |\[WARNING STA-11|\[INFO)" $$@.log > $$@
	rm $$@.log
endef
$(foreach stage,place final,$(foreach corner,slow fast,$(eval $(call reset_timing_rule,func,$(stage),$(corner)))))
$(eval $(call reset_timing_rule,func_off,final,slow))
$(eval $(call reset_timing_rule,mbist,final,slow))
