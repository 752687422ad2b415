# Own checks of release 1.3, as release 1.1 runs them, on revision A0's slice and top and on
# revision A1's top. Simulations are not here.

REVISION_CHECKS_OUT := build/revision_checks
A0_TOP_OUT := build/rcm_top_a0/out
A1_TOP_OUT := build/rcm_top_a1/out
A0_SLICE_DEF := $(A0_SLICE_OUT)/rcm_slice.def
A0_TOP_DEF := $(A0_TOP_OUT)/rcm_top.def
A1_TOP_DEF := $(A1_TOP_OUT)/rcm_top.def
A0_SIGNOFF_SLICE ?= $(SIGNOFF_OUT)/rcm_slice_a0
A0_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/rcm_top_a0
A1_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/rcm_top_a1

# Floorplan and scan targets of A0's placed levels and routed slice. The settings include release
# 1.1's through REVISION_HOME, which the check does not resolve, so it reads a copy with the
# repository's path written in.
FLOORPLAN_LEF_rcm_slice_a0 := $(FLOORPLAN_LEF_rcm_slice)
FLOORPLAN_LEF_rcm_top_a0 := $(CELL_LEF) $(A0_SLICE_OUT)/rcm_slice.lef
check_floorplan_a0 = mkdir -p $(REVISION_CHECKS_OUT) && sed 's|$$(REVISION_HOME)|$(CURDIR)|g' flow/$(1)/config.mk \
	> $(REVISION_CHECKS_OUT)/$(1)_config.mk && python3 scripts/check_floorplan.py \
	--settings $(REVISION_CHECKS_OUT)/$(1)_config.mk $(addprefix --lef ,$(FLOORPLAN_LEF_$(1)))

.PHONY: check-floorplan-a0-slice check-floorplan-a0-top check-floorplan-a0-final
check-floorplan-a0-slice: $(A0_SLICE_OUT)/placed.def
	$(call check_floorplan_a0,rcm_slice_a0) --def $<

check-floorplan-a0-top: $(A0_TOP_OUT)/placed.def
	$(call check_floorplan_a0,rcm_top_a0) --def $<

check-floorplan-a0-final: $(A0_SLICE_DEF)
	$(call check_floorplan_a0,rcm_slice_a0) --routed --def $<

# Footprint: A0's SRAMs and slices, and A1's slices, lie and turn as in release 1.1's layouts. The
# bad case is the grade's (check-floorplan-grade-case), one moved SRAM.
.PHONY: check-floorplan-a0-footprint check-floorplan-a1-footprint check-floorplan-a0
check-floorplan-a0-footprint: $(A0_SLICE_DEF) $(A0_TOP_DEF) $(SLICE_DEF) $(ECO_TOP_DEF)
	$(call check_grade_floorplan,$(SLICE_DEF),$(A0_SLICE_DEF),fakeram*); slice=$$?; \
	$(call check_grade_floorplan,$(ECO_TOP_DEF),$(A0_TOP_DEF),rcm_slice) && test $$slice -eq 0

check-floorplan-a1-footprint: $(A1_TOP_DEF) $(ECO_TOP_DEF)
	$(call check_grade_floorplan,$(ECO_TOP_DEF),$(A1_TOP_DEF),rcm_slice)

check-floorplan-a0: check-floorplan-a0-slice check-floorplan-a0-top check-floorplan-a0-final \
	check-floorplan-a0-footprint check-floorplan-grade-case

# Spare groups of A0's slice and top: contents, places, reach, ties, and flops on the ungated clk
# tree, whose nets the tree names clknet_*_clk (the gated clocks' end in their gate's net). A1's top
# is not checked, since its used spares drive nets and take inputs other than their ties, which the
# check fails; A1 keeps A0's cells by its sign-off's frozen base layers.
SPARES_LEF_rcm_slice_a0 := $(MEASURE_LEF)
SPARES_LEF_rcm_top_a0 := $(CELL_LEF) $(A0_SLICE_OUT)/rcm_slice.lef
SPARES_CLOCK_NET := clknet_\w+_clk
check_spares = python3 scripts/check_spares.py --def $(2) --level $(1) $(addprefix --lef ,$(SPARES_LEF_$(1))) \
	--clock-net '$(SPARES_CLOCK_NET)' --report $(REVISION_CHECKS_OUT)/spares_$(1).txt

.PHONY: check-spares-a0-slice check-spares-a0-top check-spares-cases
check-spares-a0-slice: $(A0_SLICE_DEF)
	mkdir -p $(REVISION_CHECKS_OUT)
	$(call check_spares,rcm_slice_a0,$<) --min-groups 16 --sync-groups 0

# Two synchronizer groups: the core reset's and the AXI reset's
check-spares-a0-top: $(A0_TOP_DEF) $(A0_SLICE_OUT)/rcm_slice.lef
	mkdir -p $(REVISION_CHECKS_OUT)
	$(call check_spares,rcm_top_a0,$<) --sync-groups 2

# The good case passes; a group taken out and a group without its XOR2 and with a flop clocked from
# its tie must each fail with their faults named
SPARES_CASES := tests/cases/spares
spares_case = python3 scripts/check_spares.py --def $(SPARES_CASES)/$(1).def --level $(1) $(addprefix --lef ,$(CELL_LEF)) \
	--min-groups 3 --sync-groups 1 --clock-net clk
check-spares-cases:
	$(call spares_case,spares_good)
	$(call spares_case,spares_group_out) --min-groups 2 --expect "largest distance: 43.9 um from u_core.b1 to group 0"
	$(call spares_case,spares_incomplete) --expect "group 1: missing xor" --expect "spare_1_dff CLK on the tie net spare_1_zero"

# Power intent: each revision's patched UPF on its top, with A0's slice abstract
UPF_LEF_A := $(filter-out build/rcm_slice/out/rcm_slice.lef,$(UPF_LEF)) $(A0_SLICE_OUT)/rcm_slice.lef

.PHONY: check-upf-a0 check-upf-a1
check-upf-a0: $(A0_COPY)/applied $(A0_TOP_OUT)/rcm_top.v $(A0_TOP_DEF)
	$(call check_upf,$(A0_COPY)/upf/rcm_top.upf,$(A0_TOP_OUT)/rcm_top.v,$(A0_TOP_DEF),$(UPF_LEF_A))

check-upf-a1: $(A1_COPY)/applied $(A1_TOP_OUT)/rcm_top.v $(A1_TOP_DEF)
	$(call check_upf,$(A1_COPY)/upf/rcm_top.upf,$(A1_TOP_OUT)/rcm_top.v,$(A1_TOP_DEF),$(UPF_LEF_A))

# Utilization placed and routed and SLVT share of A0's slice; channels, SLVT share and the summed
# static drop of each revision's top with A0's slice, from the sign-off runs named above
define measure_revision_top
$(MEASURE) channels --def $(1) --lef $(A0_SLICE_OUT)/rcm_slice.lef --block rcm_slice
$(MEASURE) slvt --block-def $(A0_SLICE_DEF) --top-def $(1) --block rcm_slice
$(MEASURE) ir --block-report $(A0_SIGNOFF_SLICE)/report.json --top-report $(2)/report.json --top-def $(1) --block rcm_slice
endef

.PHONY: measure-a0-slice measure-a0-top measure-a1-top
measure-a0-slice:
	$(MEASURE) utilization --def $(A0_SLICE_OUT)/placed.def --def $(A0_SLICE_DEF) $(addprefix --lef ,$(MEASURE_LEF))
	$(MEASURE) slvt --block-def $(A0_SLICE_DEF) --block rcm_slice

measure-a0-top:
	$(call measure_revision_top,$(A0_TOP_DEF),$(A0_SIGNOFF_TOP))

measure-a1-top:
	$(call measure_revision_top,$(A1_TOP_DEF),$(A1_SIGNOFF_TOP))

# Hand-off constraints and their timing, by the rules of flow/handoff_sdc.mk: A0's slice and top
# under build/revision_checks/handoff_a0, A1's top under build/revision_checks/handoff_a1, each from
# its revision's patched constraints, final layout and sign-off run, with A0's slice views
REVISION_HANDOFF_LEVELS_A0 := rcm_slice_a0 rcm_top_a0
REVISION_HANDOFF_LEVELS_A1 := rcm_top_a1
HANDOFF_A0_OUT := $(REVISION_CHECKS_OUT)/handoff_a0
HANDOFF_A1_OUT := $(REVISION_CHECKS_OUT)/handoff_a1
HANDOFF_TOP_rcm_slice_a0 := rcm_slice
HANDOFF_TOP_rcm_top_a0 := rcm_top
HANDOFF_TOP_rcm_top_a1 := rcm_top
HANDOFF_SDC_MODES_rcm_slice_a0 := $(HANDOFF_SDC_MODES_rcm_slice)
HANDOFF_SDC_MODES_rcm_top_a0 := $(HANDOFF_SDC_MODES_rcm_top)
HANDOFF_SDC_MODES_rcm_top_a1 := $(HANDOFF_SDC_MODES_rcm_top)
HANDOFF_CONSTRAINTS_rcm_slice_a0 := constraints
HANDOFF_CONSTRAINTS_rcm_top_a0 := $(A0_COPY)/constraints
HANDOFF_CONSTRAINTS_rcm_top_a1 := $(A1_COPY)/constraints
HANDOFF_SIGNOFF_rcm_slice_a0 ?= $(A0_SIGNOFF_SLICE)
HANDOFF_SIGNOFF_rcm_top_a0 ?= $(A0_SIGNOFF_TOP)
HANDOFF_SIGNOFF_rcm_top_a1 ?= $(A1_SIGNOFF_TOP)
HANDOFF_SLICE_OUT_rcm_top_a0 := $(A0_SLICE_OUT)
HANDOFF_SLICE_OUT_rcm_top_a1 := $(A0_SLICE_OUT)
HANDOFF_LAYOUT_rcm_slice_a0 := $(HANDOFF_BUILD)/rcm_slice_a0/flow/results/asap7/rcm_slice_a0/base/6_final.odb
HANDOFF_LAYOUT_rcm_top_a0 := $(HANDOFF_BUILD)/rcm_top_a0/flow/results/asap7/rcm_top_a0/base/6_final.odb
HANDOFF_LAYOUT_rcm_top_a1 := $(HANDOFF_BUILD)/rcm_top_a1/flow/results/asap7/rcm_top_a1/base/6_final.odb
$(foreach level,$(REVISION_HANDOFF_LEVELS_A0),\
	$(eval HANDOFF_SDC_OUT_$(level) := $(HANDOFF_A0_OUT)/sdc)\
	$(eval HANDOFF_STA_OUT_$(level) := $(HANDOFF_A0_OUT)/sta)\
	$(eval HANDOFF_LIBERTY_DIR_$(level) := $(REVISION_CHECKS_OUT)/handoff_liberty))
HANDOFF_STA_OUT_rcm_top_a1 := $(HANDOFF_A1_OUT)/sta
HANDOFF_LIBERTY_DIR_rcm_top_a1 := $(REVISION_CHECKS_OUT)/handoff_liberty
$(eval $(call handoff_liberty_rules,$(REVISION_CHECKS_OUT)/handoff_liberty))

HANDOFF_SDC_OUT_rcm_top_a1 := $(HANDOFF_A1_OUT)/sdc
$(foreach level,$(REVISION_HANDOFF_LEVELS_A0) rcm_top_a1,$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode)))))
$(foreach level,$(REVISION_HANDOFF_LEVELS_A0) rcm_top_a1,$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
	$(foreach corner,$(HANDOFF_STA_CORNERS),$(eval $(call handoff_sta_rules,$(level),$(mode),$(corner))))))

HANDOFF_SDC_FILES_A0 := $(call handoff_sdc_files,$(REVISION_HANDOFF_LEVELS_A0))
HANDOFF_SDC_FILES_A1 := $(call handoff_sdc_files,rcm_top_a1)
$(call handoff_sdc_files,rcm_slice_a0): $(SDC_FILES_rcm_slice)
$(call handoff_sdc_files,rcm_top_a0): $(A0_COPY)/applied
$(call handoff_sdc_files,rcm_top_a1): $(A1_COPY)/applied

.PHONY: handoff-sdc-a0 handoff-sdc-a1 check-handoff-sta-a0 check-handoff-sta-a1
handoff-sdc-a0: $(HANDOFF_SDC_FILES_A0)
handoff-sdc-a1: $(HANDOFF_SDC_FILES_A1)

check-handoff-sta-a0: $(call handoff_sta_files,$(REVISION_HANDOFF_LEVELS_A0))
	python3 scripts/compare_handoff_sta.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		$(foreach level,$(REVISION_HANDOFF_LEVELS_A0),--signoff $(call handoff_top,$(level))=$(call handoff_signoff,$(level))/report.json) $^

check-handoff-sta-a1: $(call handoff_sta_files,rcm_top_a1)
	python3 scripts/compare_handoff_sta.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		--signoff rcm_top=$(call handoff_signoff,rcm_top_a1)/report.json $^

# A1's modes time rst_n through the reset flops' asynchronous set and clear arcs, which OpenSTA
# follows only with sta_preset_clear_arcs_enabled set. Every hand-off SDC of A1 must keep the setting,
# and with the functional one alone a session must find paths from rst_n to n_pwr_req and through
# the driver of each clamp's enable (a path through the hierarchical net crashes OpenSTA). The bad
# case is the same SDC without the setting, where it must find none.
ARCS_TCL := $(HANDOFF_A1_OUT)/arcs.tcl
ARCS_SETTING := ^set (::)?sta_preset_clear_arcs_enabled 1$$
# $(call handoff_arcs,SDC,REPORT)
define handoff_arcs
printf '%s\n' 'foreach liberty $$::env(ARCS_LIBERTY) { read_liberty $$liberty }' \
	'read_verilog $$::env(ARCS_NETLIST)' 'link_design rcm_top' 'read_sdc $$::env(ARCS_SDC)' \
	'puts "rst_n to n_pwr_req: [llength [find_timing_paths -from [get_ports rst_n] -to [get_ports n_pwr_req]]] paths"' \
	'foreach clamp {0 1 2 3 4 5 6 7} {' \
	'  set driver [get_pins -of_objects [get_nets u_clamp$$clamp/pass] -filter "direction == output"]' \
	'  set paths [find_timing_paths -from [get_ports rst_n] -through $$driver]' \
	'  puts "rst_n through u_clamp$$clamp/pass: [llength $$paths] paths"' '}' > $(ARCS_TCL)
ARCS_LIBERTY="$(call handoff_liberty,rcm_top_a1,SS)" ARCS_NETLIST=$(call handoff_netlist,rcm_top_a1) ARCS_SDC=$(1) \
	$(HANDOFF_STA_EXE) -no_init -exit -threads 1 $(ARCS_TCL) > $(2).log 2>&1 || { tail -20 $(2).log; false; }
grep -E "^rst_n (to|through) " $(2).log > $(2) || { tail -20 $(2).log; false; }
cat $(2)
test "$$(wc -l < $(2))" = 9
endef
ARCS_INPUTS := $(call handoff_netlist,rcm_top_a1) $(call handoff_liberty,rcm_top_a1,SS)

.PHONY: check-handoff-arcs-a1 check-handoff-arcs-a1-case
check-handoff-arcs-a1: $(HANDOFF_SDC_FILES_A1) $(ARCS_INPUTS)
	@for file in $(HANDOFF_SDC_FILES_A1); do \
		grep -qE '$(ARCS_SETTING)' $$file || { echo "FAIL $$file does not set sta_preset_clear_arcs_enabled"; exit 1; }; \
	done
	$(call handoff_arcs,$(HANDOFF_A1_OUT)/sdc/rcm_top_func.sdc,$(HANDOFF_A1_OUT)/arcs.txt)
	test "$$(grep -c ' 0 paths$$' $(HANDOFF_A1_OUT)/arcs.txt)" = 0

check-handoff-arcs-a1-case: $(HANDOFF_A1_OUT)/sdc/rcm_top_func.sdc $(ARCS_INPUTS)
	grep -vE '$(ARCS_SETTING)' $< > $(HANDOFF_A1_OUT)/arcs_case.sdc
	$(call handoff_arcs,$(HANDOFF_A1_OUT)/arcs_case.sdc,$(HANDOFF_A1_OUT)/arcs_case.txt)
	test "$$(grep -c ' 0 paths$$' $(HANDOFF_A1_OUT)/arcs_case.txt)" = 9
	@echo "check-handoff-arcs-a1-case: without the setting no path from rst_n through the arcs is found"

# Timing views of A1's top for hand-off, as A0's (make views-rcm_top_a0) but from the ECO's database
# and A1's constraints
A1_VIEWS := $(foreach corner,slow typical fast,$(A1_TOP_OUT)/rcm_top_$(corner).lib) $(A1_TOP_OUT)/rcm_top.lef
.PHONY: views-rcm_top_a1
views-rcm_top_a1: $(A1_VIEWS)

$(A1_TOP_OUT)/rcm_top_%.lib: $(A1_RESULTS)/6_final.odb flow/scripts/views.tcl $(A1_COPY)/applied
	mkdir -p $(A1_TOP_OUT)
	VIEW_DESIGN=rcm_top VIEW_SDC=$(A1_COPY)/constraints/rcm_top_func.sdc VIEW_CORNER=$* \
	VIEW_SPEF=$(A1_RESULTS)/6_final.spef VIEW_TREE=1 VIEW_LIBERTY="$(LIBERTY_$*) $(MACRO_LIBERTY_$*_rcm_top_a0)" \
	$(call router_script,flow/scripts/views.tcl,$<,$@) > $(A1_TOP_OUT)/views_$*.log 2>&1 \
		|| { tail -20 $(A1_TOP_OUT)/views_$*.log; false; }

$(A1_TOP_OUT)/rcm_top.lef: $(A1_TOP_OUT)/rcm_top_slow.lib

# Views of each revision in a folder of its own, by the rules of flow/handoff.mk run again with the
# revision's sources, as make handoff-1400 does for the 1.4 GHz grade: build/handoff_a0 holds A0's
# slice and top, and build/handoff_a1 release 1.3's, A0's slice with A1's top. The slices-off
# simulations are those of flow/revision_sims.mk.
OFFSIM_A0 ?= build/sims_a/a0/offsim/offsim_netlist
OFFSIM_A1 ?= build/sims_a/a1/offsim/offsim_netlist
HANDOFF_REVISION_ARGS := HANDOFF_OUT_rcm_slice=$(A0_SLICE_OUT) HANDOFF_RUN_rcm_slice=$(A0_SIGNOFF_SLICE) \
	HANDOFF_VIEWS_rcm_slice="make views-rcm_slice_a0" HANDOFF_NETLIST_NOTE_rcm_slice="revision A0's final netlist" \
	HANDOFF_GDS_NOTE_rcm_slice="revision A0's final GDS" \
	HANDOFF_CONSTRAINTS_rcm_slice=$(HANDOFF_A0_OUT)/sdc HANDOFF_SDC_NOTE_rcm_slice="make handoff-sdc-a0"
HANDOFF_A0_ARGS := HANDOFF=build/handoff_a0 HANDOFF_GRADE=a0 $(HANDOFF_REVISION_ARGS) \
	HANDOFF_OUT_rcm_top=$(A0_TOP_OUT) HANDOFF_RUN_rcm_top=$(A0_SIGNOFF_TOP) HANDOFF_VIEWS_rcm_top="make views-rcm_top_a0" \
	HANDOFF_NETLIST_NOTE_rcm_top="revision A0's final netlist" \
	HANDOFF_GDS_NOTE_rcm_top="revision A0's final GDS with $(A0_SLICE_OUT)/rcm_slice.gds merged" \
	HANDOFF_CONSTRAINTS_rcm_top=$(HANDOFF_A0_OUT)/sdc HANDOFF_SDC_NOTE_rcm_top="make handoff-sdc-a0" \
	HANDOFF_OFFSIM=$(OFFSIM_A0) HANDOFF_OFFSIM_COMMAND="the slices-off simulation on $(A0_TOP_OUT)/rcm_top.v"
HANDOFF_A1_ARGS := HANDOFF=build/handoff_a1 HANDOFF_GRADE=a1 $(HANDOFF_REVISION_ARGS) \
	HANDOFF_OUT_rcm_top=$(A1_TOP_OUT) HANDOFF_RUN_rcm_top=$(A1_SIGNOFF_TOP) HANDOFF_VIEWS_rcm_top="make views-rcm_top_a1" \
	HANDOFF_NETLIST_NOTE_rcm_top="revision A1's final netlist, after its metal-only ECO" \
	HANDOFF_GDS_NOTE_rcm_top="revision A1's final GDS with $(A0_SLICE_OUT)/rcm_slice.gds merged" \
	HANDOFF_CONSTRAINTS_rcm_top=$(HANDOFF_A1_OUT)/sdc HANDOFF_SDC_NOTE_rcm_top="make handoff-sdc-a1" \
	HANDOFF_OFFSIM=$(OFFSIM_A1) HANDOFF_OFFSIM_COMMAND="the slices-off simulation on $(A1_TOP_OUT)/rcm_top.v"

.PHONY: handoff-a0 handoff-a1
handoff-a0:
	+$(MAKE) --no-print-directory handoff $(HANDOFF_A0_ARGS)

handoff-a1:
	+$(MAKE) --no-print-directory handoff $(HANDOFF_A1_ARGS)

# flow/handoff.mk copies release 1.1's power intent, which A0 keeps. A1's describes the enable that
# its ECO makes, so its run copies A1's patched file in its place.
ifeq ($(HANDOFF_GRADE),a1)
HANDOFF_SOURCE_upf/rcm_top.upf := $(A1_COPY)/upf/rcm_top.upf (upf/rcm_top.upf written by hand with the patches of \
	eco/reset_isolation/, eco/revision_id/ and eco/async_reset/ applied)
$(HANDOFF)/upf/rcm_top.upf: $(A1_COPY)/applied
	mkdir -p $(@D)
	cp $(A1_COPY)/upf/rcm_top.upf $@
endif

# Flat timing of each revision's top with eight A0 slices, in every mode at both corners, on the
# netlists and parasitics of the sign-off runs and the top's hand-off constraints
# $(call flat_revision_rules,MODE,CORNER,OUTPUT FOLDER,TOP SIGN-OFF RUN,TOP SDC FOLDER)
define flat_revision_rules
$(3)/$(1)_$(2).txt: THREADS := $(MEASURE_THREADS)
$(3)/$(1)_$(2).txt: flow/scripts/flat_timing.tcl $(5)/rcm_top_$(1).sdc \
		$(wildcard $(A0_SIGNOFF_SLICE)/layout/final.v $(4)/layout/final.v \
			$(A0_SIGNOFF_SLICE)/parasitics/$(FLAT_SPEF_$(2)).spef $(4)/parasitics/$(FLAT_SPEF_$(2)).spef)
	mkdir -p $(3)
	FLAT_TOP=rcm_top FLAT_BLOCK=rcm_slice FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(5)/rcm_top_$(1).sdc \
	FLAT_LIBERTY="$(LIBERTY_$(2))" FLAT_NETLISTS="$(A0_SIGNOFF_SLICE)/layout/final.v $(4)/layout/final.v" \
	FLAT_SPEF="$(4)/parasitics/$(FLAT_SPEF_$(2)).spef $(A0_SIGNOFF_SLICE)/parasitics/$(FLAT_SPEF_$(2)).spef" \
	FLAT_INSERTION=$(3)/$(1)_$(2).insertion.tsv \
	$$(call router_script,flow/scripts/flat_timing.tcl,,$$@.part) > $(3)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(3)/$(1)_$(2).log; rm -f $$@.part; false; }
	mv $$@.part $$@
endef
FLAT_A0_OUT := $(REVISION_CHECKS_OUT)/flat_a0
FLAT_A1_OUT := $(REVISION_CHECKS_OUT)/flat_a1
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(eval $(call flat_revision_rules,$(mode),$(corner),$(FLAT_A0_OUT),$(A0_SIGNOFF_TOP),$(HANDOFF_A0_OUT)/sdc))\
	$(eval $(call flat_revision_rules,$(mode),$(corner),$(FLAT_A1_OUT),$(A1_SIGNOFF_TOP),$(HANDOFF_A1_OUT)/sdc))))

.PHONY: flat-timing-a0 flat-timing-a1
flat-timing-a0: $(call flat_summaries,$(FLAT_A0_OUT))
	$(call flat_timing_commands,$(FLAT_A0_OUT))

flat-timing-a1: $(call flat_summaries,$(FLAT_A1_OUT))
	$(call flat_timing_commands,$(FLAT_A1_OUT))

# Equivalence with each revision's RTL, and with the RTL of the revision before it
include tools/revision_checks.mk

# Every check above of each revision, each run to its end: checks-a0 and checks-a1 on the layouts
# and netlists, which can run beside sign-off, and checks-a0-signoff and checks-a1-signoff, which
# read the revision's sign-off runs
CHECKS_A0 := check-floorplan-a0-slice check-floorplan-a0-top check-floorplan-a0-final \
	check-floorplan-a0-footprint check-floorplan-grade-case check-spares-a0-slice check-spares-a0-top \
	check-spares-cases check-upf-a0 measure-a0-slice \
	equiv-rcm_slice_a0 equiv-bad-rcm_slice_a0 equiv-rcm_top_a0 equiv-spares-case equiv-bad-rcm_top_a0
CHECKS_A0_SIGNOFF := handoff-sdc-a0 flat-timing-a0 measure-a0-top check-handoff-sta-a0
CHECKS_A1 := check-floorplan-a1-footprint check-upf-a1 equiv-rcm_top_a1 equiv-bad-rcm_top_a1
CHECKS_A1_SIGNOFF := handoff-sdc-a1 check-handoff-arcs-a1 check-handoff-arcs-a1-case flat-timing-a1 measure-a1-top \
	check-handoff-sta-a1

# Options given to each check's make. -o FILE is not passed on to a sub-make, so a run that must
# take a layout as it is, while another build may still change its settings, names it here.
REVISION_CHECK_ARGS ?=

# $(call revision_checks,NAME,CHECKS)
define revision_checks
@mkdir -p $(REVISION_CHECKS_OUT) && rm -f $(REVISION_CHECKS_OUT)/$(1).summary
+@for check in $(2); do \
	start=$$(date +%s); echo "== $$check"; \
	$(MAKE) --no-print-directory $(REVISION_CHECK_ARGS) $$check && verdict=PASS || verdict=FAIL; \
	printf '%-30s %s %6d s\n' $$check $$verdict $$(( $$(date +%s) - start )) >> $(REVISION_CHECKS_OUT)/$(1).summary; \
done
@cat $(REVISION_CHECKS_OUT)/$(1).summary
@failures=$$(grep -vc ' PASS ' $(REVISION_CHECKS_OUT)/$(1).summary); \
echo "$(1): $$(grep -c ' PASS ' $(REVISION_CHECKS_OUT)/$(1).summary) passed, $$failures failed"; test $$failures -eq 0
endef

.PHONY: checks-a0 checks-a1 checks-a0-signoff checks-a1-signoff
checks-a0:
	$(call revision_checks,checks-a0,$(CHECKS_A0))

checks-a1:
	$(call revision_checks,checks-a1,$(CHECKS_A1))

checks-a0-signoff:
	$(call revision_checks,checks-a0-signoff,$(CHECKS_A0_SIGNOFF))

checks-a1-signoff:
	$(call revision_checks,checks-a1-signoff,$(CHECKS_A1_SIGNOFF))
