# Own checks of release 1.4 on revision B0's slice and top, as release 1.3 runs them on A0 and A1.
# Simulations are in flow/revision_b_sims.mk.

REVISION_B_CHECKS_OUT := build/revision_b_checks
B0_TOP_OUT := build/rcm_top_b0/out
B0_SLICE_DEF := $(B0_SLICE_OUT)/rcm_slice.def
B0_TOP_DEF := $(B0_TOP_OUT)/rcm_top.def
B0_TOP_RESULTS := build/rcm_top_b0/flow/results/asap7/rcm_top_b0/base
B0_SIGNOFF_SLICE ?= $(SIGNOFF_OUT)/rcm_slice_b0
B0_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/rcm_top_b0

# Floorplan and scan targets of B0's placed levels and routed slice. B0's settings include A0's,
# which include release 1.1's, each through REVISION_HOME, which the check does not resolve. It
# reads copies with the repository's path written in and B0's include pointed at A0's copy.
FLOORPLAN_LEF_rcm_slice_b0 := $(FLOORPLAN_LEF_rcm_slice)
FLOORPLAN_LEF_rcm_top_b0 := $(CELL_LEF) $(B0_SLICE_OUT)/rcm_slice.lef
FLOORPLAN_BASE_rcm_slice_b0 := rcm_slice_a0
FLOORPLAN_BASE_rcm_top_b0 := rcm_top_a0
# $(call check_floorplan_b0,LEVEL)
check_floorplan_b0 = mkdir -p $(REVISION_B_CHECKS_OUT) \
	&& sed 's|$$(REVISION_HOME)|$(CURDIR)|g' flow/$(FLOORPLAN_BASE_$(1))/config.mk \
		> $(REVISION_B_CHECKS_OUT)/$(FLOORPLAN_BASE_$(1))_config.mk \
	&& sed -e 's|$$(REVISION_HOME)/flow/$(FLOORPLAN_BASE_$(1))/config.mk|$(CURDIR)/$(REVISION_B_CHECKS_OUT)/$(FLOORPLAN_BASE_$(1))_config.mk|' \
		-e 's|$$(REVISION_HOME)|$(CURDIR)|g' flow/$(1)/config.mk > $(REVISION_B_CHECKS_OUT)/$(1)_config.mk \
	&& grep -q '^include $(CURDIR)/$(REVISION_B_CHECKS_OUT)/$(FLOORPLAN_BASE_$(1))_config.mk$$' $(REVISION_B_CHECKS_OUT)/$(1)_config.mk \
	&& python3 scripts/check_floorplan.py --settings $(REVISION_B_CHECKS_OUT)/$(1)_config.mk \
		$(addprefix --lef ,$(FLOORPLAN_LEF_$(1)))

.PHONY: check-floorplan-b0-slice check-floorplan-b0-top check-floorplan-b0-final
check-floorplan-b0-slice: $(B0_SLICE_OUT)/placed.def
	$(call check_floorplan_b0,rcm_slice_b0) --def $<

check-floorplan-b0-top: $(B0_TOP_OUT)/placed.def
	$(call check_floorplan_b0,rcm_top_b0) --def $<

check-floorplan-b0-final: $(B0_SLICE_DEF)
	$(call check_floorplan_b0,rcm_slice_b0) --routed --def $<

# Footprint: B0's SRAMs and slices lie and turn as in release 1.0's routed slice and top, which
# release 1.1's ECO top kept. The bad case is the grade's (check-floorplan-grade-case).
.PHONY: check-floorplan-b0-footprint
check-floorplan-b0-footprint: $(B0_SLICE_DEF) $(B0_TOP_DEF) $(SLICE_DEF) $(TOP_DEF)
	$(call check_grade_floorplan,$(SLICE_DEF),$(B0_SLICE_DEF),fakeram*); slice=$$?; \
	$(call check_grade_floorplan,$(TOP_DEF),$(B0_TOP_DEF),rcm_slice) && test $$slice -eq 0

# Spare groups of B0's slice and top, as A0's: contents, places, reach, ties, and flops on the
# ungated clk tree. B0's top keeps A0's two synchronizer groups, beside the core reset's and the
# AXI reset's.
SPARES_LEF_rcm_slice_b0 := $(MEASURE_LEF)
SPARES_LEF_rcm_top_b0 := $(CELL_LEF) $(B0_SLICE_OUT)/rcm_slice.lef
check_spares_b0 = mkdir -p $(REVISION_B_CHECKS_OUT) && python3 scripts/check_spares.py --def $(2) --level $(1) \
	$(addprefix --lef ,$(SPARES_LEF_$(1))) --clock-net '$(SPARES_CLOCK_NET)' --report $(REVISION_B_CHECKS_OUT)/spares_$(1).txt

.PHONY: check-spares-b0-slice check-spares-b0-top
check-spares-b0-slice: $(B0_SLICE_DEF)
	$(call check_spares_b0,rcm_slice_b0,$<) --min-groups 16 --sync-groups 0

check-spares-b0-top: $(B0_TOP_DEF) $(B0_SLICE_OUT)/rcm_slice.lef
	$(call check_spares_b0,rcm_top_b0,$<) --sync-groups 2

# Power intent: B0's patched UPF on its top, with B0's slice abstract
UPF_LEF_B0 := $(filter-out build/rcm_slice/out/rcm_slice.lef,$(UPF_LEF)) $(B0_SLICE_OUT)/rcm_slice.lef

.PHONY: check-upf-b0
check-upf-b0: $(B0_COPY)/applied $(B0_TOP_OUT)/rcm_top.v $(B0_TOP_DEF)
	$(call check_upf,$(B0_COPY)/upf/rcm_top.upf,$(B0_TOP_OUT)/rcm_top.v,$(B0_TOP_DEF),$(UPF_LEF_B0))

# Utilization placed and routed and SLVT share of B0's slice; channels, SLVT share and the summed
# static drop of B0's top with B0's slice, from both sign-off runs
.PHONY: measure-b0-slice measure-b0-top
measure-b0-slice:
	$(MEASURE) utilization --def $(B0_SLICE_OUT)/placed.def --def $(B0_SLICE_DEF) $(addprefix --lef ,$(MEASURE_LEF))
	$(MEASURE) slvt --block-def $(B0_SLICE_DEF) --block rcm_slice

measure-b0-top:
	$(MEASURE) channels --def $(B0_TOP_DEF) --lef $(B0_SLICE_OUT)/rcm_slice.lef --block rcm_slice
	$(MEASURE) slvt --block-def $(B0_SLICE_DEF) --top-def $(B0_TOP_DEF) --block rcm_slice
	$(MEASURE) ir --block-report $(B0_SIGNOFF_SLICE)/report.json --top-report $(B0_SIGNOFF_TOP)/report.json \
		--top-def $(B0_TOP_DEF) --block rcm_slice

# B0's reset paths in each mode where scan_mode is 0, at SS and FF, each in a session of its own,
# by A1's report with B0's names (flow/scripts/b0/reset_timing.tcl); a group with no path fails
B0_TIMING_MODES := func func_off mbist
B0_TIMING := $(foreach mode,$(B0_TIMING_MODES),$(foreach corner,slow fast,build/rcm_top_b0/reports/reset_timing_$(mode)_$(corner).txt))
.PHONY: reset-timing-b0
reset-timing-b0: $(B0_TIMING)
	grep -h -E "^(mode|group|reset timing|async pin)" $(B0_TIMING)

define reset_timing_b0_rule
build/rcm_top_b0/reports/reset_timing_$(1)_$(2).txt: $(B0_TOP_OUT)/rcm_top.spef $(B0_TOP_RESULTS)/6_final.odb \
		flow/scripts/b0/reset_timing.tcl flow/scripts/reset_timing_session.tcl $(B0_COPY)/applied
	mkdir -p build/rcm_top_b0/reports
	LIBERTY="$$(LIBERTY_$(2)) $$(MACRO_LIBERTY_$(2)_rcm_top_b0)" MODE_NAME=$(1) CORNER=$(2) \
	MODE_SDC=$(B0_COPY)/constraints/rcm_top_$(1).sdc LAYOUT_SPEF=$(B0_TOP_OUT)/rcm_top.spef \
	$$(call router_script,flow/scripts/b0/reset_timing.tcl,$(B0_TOP_RESULTS)/6_final.odb,$$@) > $$@.log 2>&1 \
		|| { grep -E "^(mode|group|reset timing|Error)" $$@.log; tail -5 $$@.log; false; }
	grep -v -E "^(read |\[WARNING STA-11)" $$@.log > $$@
	rm $$@.log
endef
$(foreach mode,$(B0_TIMING_MODES),$(foreach corner,slow fast,$(eval $(call reset_timing_b0_rule,$(mode),$(corner)))))

# The report's bad case: the functional mode at SS with the setting that turns the asynchronous arcs
# on left out of a copy of B0's port constraints, where the groups from rst_n must find no path
B0_TIMING_CASE := $(REVISION_B_CHECKS_OUT)/reset_timing_case
.PHONY: reset-timing-b0-case
reset-timing-b0-case: $(B0_TOP_OUT)/rcm_top.spef $(B0_TOP_RESULTS)/6_final.odb flow/scripts/b0/reset_timing.tcl \
		flow/scripts/reset_timing_session.tcl $(B0_COPY)/applied
	mkdir -p $(B0_TIMING_CASE)
	grep -vE '$(ARCS_SETTING)' $(B0_COPY)/constraints/rcm_top_ports.tcl > $(B0_TIMING_CASE)/rcm_top_ports.tcl
	sed 's|^source $(B0_COPY)/constraints/rcm_top_ports.tcl$$|source $(B0_TIMING_CASE)/rcm_top_ports.tcl|' \
		$(B0_COPY)/constraints/rcm_top_func.sdc > $(B0_TIMING_CASE)/rcm_top_func.sdc
	grep -q '^source $(B0_TIMING_CASE)/rcm_top_ports.tcl$$' $(B0_TIMING_CASE)/rcm_top_func.sdc
	! LIBERTY="$(LIBERTY_slow) $(MACRO_LIBERTY_slow_rcm_top_b0)" MODE_NAME=func CORNER=slow \
	MODE_SDC=$(B0_TIMING_CASE)/rcm_top_func.sdc LAYOUT_SPEF=$(B0_TOP_OUT)/rcm_top.spef \
	$(call router_script,flow/scripts/b0/reset_timing.tcl,$(B0_TOP_RESULTS)/6_final.odb,$(B0_TIMING_CASE)/report.txt) \
		> $(B0_TIMING_CASE)/report.log 2>&1
	grep -E "^(preset and clear|group rst_n|reset timing)" $(B0_TIMING_CASE)/report.log
	grep -qx "preset and clear arcs timed: 0" $(B0_TIMING_CASE)/report.log
	grep -qE "^reset timing: [0-9]+ groups found no path$$" $(B0_TIMING_CASE)/report.log
	@echo "reset-timing-b0-case: without the setting the groups from rst_n find no path, and the report fails"

# Hand-off constraints and their timing, by the rules of flow/handoff_sdc.mk: B0's slice and top
# under build/revision_b_checks/handoff_b0, each from B0's patched constraints, final layout and
# sign-off run, the top with B0's slice views
REVISION_HANDOFF_LEVELS_B0 := rcm_slice_b0 rcm_top_b0
HANDOFF_B0_OUT := $(REVISION_B_CHECKS_OUT)/handoff_b0
HANDOFF_TOP_rcm_slice_b0 := rcm_slice
HANDOFF_TOP_rcm_top_b0 := rcm_top
HANDOFF_SDC_MODES_rcm_slice_b0 := $(HANDOFF_SDC_MODES_rcm_slice)
HANDOFF_SDC_MODES_rcm_top_b0 := $(HANDOFF_SDC_MODES_rcm_top)
HANDOFF_CONSTRAINTS_rcm_slice_b0 := $(B0_COPY)/constraints
HANDOFF_CONSTRAINTS_rcm_top_b0 := $(B0_COPY)/constraints
HANDOFF_SIGNOFF_rcm_slice_b0 ?= $(B0_SIGNOFF_SLICE)
HANDOFF_SIGNOFF_rcm_top_b0 ?= $(B0_SIGNOFF_TOP)
HANDOFF_SLICE_OUT_rcm_top_b0 := $(B0_SLICE_OUT)
HANDOFF_LAYOUT_rcm_slice_b0 := $(HANDOFF_BUILD)/rcm_slice_b0/flow/results/asap7/rcm_slice_b0/base/6_final.odb
HANDOFF_LAYOUT_rcm_top_b0 := $(HANDOFF_BUILD)/rcm_top_b0/flow/results/asap7/rcm_top_b0/base/6_final.odb
$(foreach level,$(REVISION_HANDOFF_LEVELS_B0),\
	$(eval HANDOFF_SDC_OUT_$(level) := $(HANDOFF_B0_OUT)/sdc)\
	$(eval HANDOFF_STA_OUT_$(level) := $(HANDOFF_B0_OUT)/sta)\
	$(eval HANDOFF_LIBERTY_DIR_$(level) := $(HANDOFF_B0_OUT)/liberty))
$(eval $(call handoff_liberty_rules,$(HANDOFF_B0_OUT)/liberty))
$(foreach level,$(REVISION_HANDOFF_LEVELS_B0),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode)))))
$(foreach level,$(REVISION_HANDOFF_LEVELS_B0),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
	$(foreach corner,$(HANDOFF_STA_CORNERS),$(eval $(call handoff_sta_rules,$(level),$(mode),$(corner))))))

HANDOFF_SDC_FILES_B0 := $(call handoff_sdc_files,$(REVISION_HANDOFF_LEVELS_B0))
$(HANDOFF_SDC_FILES_B0): $(B0_COPY)/applied

.PHONY: handoff-sdc-b0 check-handoff-sta-b0
handoff-sdc-b0: $(HANDOFF_SDC_FILES_B0)

check-handoff-sta-b0: $(call handoff_sta_files,$(REVISION_HANDOFF_LEVELS_B0))
	python3 scripts/compare_handoff_sta.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		$(foreach level,$(REVISION_HANDOFF_LEVELS_B0),--signoff $(call handoff_top,$(level))=$(call handoff_signoff,$(level))/report.json) $^

# B0's modes time rst_n through the core reset's asynchronous arcs, as A1's do: every hand-off SDC
# of B0's top must keep the setting, and with the functional one a session must find paths from
# rst_n to n_pwr_req and through the driver of each clamp's enable. The bad case is the same SDC
# without the setting, where it must find none.
HANDOFF_SDC_FILES_B0_TOP := $(call handoff_sdc_files,rcm_top_b0)
ARCS_B0_TCL := $(HANDOFF_B0_OUT)/arcs.tcl
ARCS_B0_INPUTS := $(call handoff_netlist,rcm_top_b0) $(call handoff_liberty,rcm_top_b0,SS)
# $(call handoff_arcs_b0,SDC,REPORT)
define handoff_arcs_b0
printf '%s\n' 'foreach liberty $$::env(ARCS_LIBERTY) { read_liberty $$liberty }' \
	'read_verilog $$::env(ARCS_NETLIST)' 'link_design rcm_top' 'read_sdc $$::env(ARCS_SDC)' \
	'puts "rst_n to n_pwr_req: [llength [find_timing_paths -from [get_ports rst_n] -to [get_ports n_pwr_req]]] paths"' \
	'foreach clamp {0 1 2 3 4 5 6 7} {' \
	'  set driver [get_pins -of_objects [get_nets u_clamp$$clamp/pass] -filter "direction == output"]' \
	'  set paths [find_timing_paths -from [get_ports rst_n] -through $$driver]' \
	'  puts "rst_n through u_clamp$$clamp/pass: [llength $$paths] paths"' '}' > $(ARCS_B0_TCL)
ARCS_LIBERTY="$(call handoff_liberty,rcm_top_b0,SS)" ARCS_NETLIST=$(call handoff_netlist,rcm_top_b0) ARCS_SDC=$(1) \
	$(HANDOFF_STA_EXE) -no_init -exit -threads 1 $(ARCS_B0_TCL) > $(2).log 2>&1 || { tail -20 $(2).log; false; }
grep -E "^rst_n (to|through) " $(2).log > $(2) || { tail -20 $(2).log; false; }
cat $(2)
test "$$(wc -l < $(2))" = 9
endef

.PHONY: check-handoff-arcs-b0 check-handoff-arcs-b0-case
check-handoff-arcs-b0: $(HANDOFF_SDC_FILES_B0_TOP) $(ARCS_B0_INPUTS)
	@for file in $(HANDOFF_SDC_FILES_B0_TOP); do \
		grep -qE '$(ARCS_SETTING)' $$file || { echo "FAIL $$file does not set sta_preset_clear_arcs_enabled"; exit 1; }; \
	done
	$(call handoff_arcs_b0,$(HANDOFF_B0_OUT)/sdc/rcm_top_func.sdc,$(HANDOFF_B0_OUT)/arcs.txt)
	test "$$(grep -c ' 0 paths$$' $(HANDOFF_B0_OUT)/arcs.txt)" = 0

check-handoff-arcs-b0-case: $(HANDOFF_B0_OUT)/sdc/rcm_top_func.sdc $(ARCS_B0_INPUTS)
	grep -vE '$(ARCS_SETTING)' $< > $(HANDOFF_B0_OUT)/arcs_case.sdc
	$(call handoff_arcs_b0,$(HANDOFF_B0_OUT)/arcs_case.sdc,$(HANDOFF_B0_OUT)/arcs_case.txt)
	test "$$(grep -c ' 0 paths$$' $(HANDOFF_B0_OUT)/arcs_case.txt)" = 9
	@echo "check-handoff-arcs-b0-case: without the setting no path from rst_n through the arcs is found"

# Flat timing of B0's top with eight B0 slices, in every mode at both corners, on the netlists and
# parasitics of both sign-off runs and the top's hand-off constraints
FLAT_B0_OUT := $(REVISION_B_CHECKS_OUT)/flat_b0
FLAT_B0_NETLISTS := $(B0_SIGNOFF_SLICE)/layout/final.v $(B0_SIGNOFF_TOP)/layout/final.v
flat_b0_spef = $(B0_SIGNOFF_TOP)/parasitics/$(FLAT_SPEF_$(1)).spef $(B0_SIGNOFF_SLICE)/parasitics/$(FLAT_SPEF_$(1)).spef
define flat_b0_rules
$(FLAT_B0_OUT)/$(1)_$(2).txt: THREADS := $(MEASURE_THREADS)
$(FLAT_B0_OUT)/$(1)_$(2).txt: flow/scripts/flat_timing.tcl $(HANDOFF_B0_OUT)/sdc/rcm_top_$(1).sdc \
		$(wildcard $(FLAT_B0_NETLISTS) $(call flat_b0_spef,$(2)))
	mkdir -p $(FLAT_B0_OUT)
	FLAT_TOP=rcm_top FLAT_BLOCK=rcm_slice FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(HANDOFF_B0_OUT)/sdc/rcm_top_$(1).sdc \
	FLAT_LIBERTY="$(LIBERTY_$(2))" FLAT_NETLISTS="$(FLAT_B0_NETLISTS)" FLAT_SPEF="$(call flat_b0_spef,$(2))" \
	FLAT_INSERTION=$(FLAT_B0_OUT)/$(1)_$(2).insertion.tsv \
	$$(call router_script,flow/scripts/flat_timing.tcl,,$$@.part) > $(FLAT_B0_OUT)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(FLAT_B0_OUT)/$(1)_$(2).log; rm -f $$@.part; false; }
	mv $$@.part $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_b0_rules,$(mode),$(corner)))))

.PHONY: flat-timing-b0
flat-timing-b0: $(call flat_summaries,$(FLAT_B0_OUT))
	$(call flat_timing_commands,$(FLAT_B0_OUT))

# Hand-off views of release 1.4 in build/handoff_b0, B0's slice and top, by the rules of
# flow/handoff.mk run again with B0's sources, as make handoff-a1 does
OFFSIM_B0 ?= build/sims_b/b0/offsim/offsim_netlist
HANDOFF_B0_ARGS := HANDOFF=build/handoff_b0 HANDOFF_GRADE=b0 \
	HANDOFF_OUT_rcm_slice=$(B0_SLICE_OUT) HANDOFF_RUN_rcm_slice=$(B0_SIGNOFF_SLICE) \
	HANDOFF_VIEWS_rcm_slice="make views-rcm_slice_b0" HANDOFF_NETLIST_NOTE_rcm_slice="revision B0's final netlist" \
	HANDOFF_GDS_NOTE_rcm_slice="revision B0's final GDS" \
	HANDOFF_CONSTRAINTS_rcm_slice=$(HANDOFF_B0_OUT)/sdc HANDOFF_SDC_NOTE_rcm_slice="make handoff-sdc-b0" \
	HANDOFF_OUT_rcm_top=$(B0_TOP_OUT) HANDOFF_RUN_rcm_top=$(B0_SIGNOFF_TOP) HANDOFF_VIEWS_rcm_top="make views-rcm_top_b0" \
	HANDOFF_NETLIST_NOTE_rcm_top="revision B0's final netlist" \
	HANDOFF_GDS_NOTE_rcm_top="revision B0's final GDS with $(B0_SLICE_OUT)/rcm_slice.gds merged" \
	HANDOFF_CONSTRAINTS_rcm_top=$(HANDOFF_B0_OUT)/sdc HANDOFF_SDC_NOTE_rcm_top="make handoff-sdc-b0" \
	HANDOFF_OFFSIM=$(OFFSIM_B0) HANDOFF_OFFSIM_COMMAND="the slices-off simulation on $(B0_TOP_OUT)/rcm_top.v"

.PHONY: handoff-b0
handoff-b0:
	+$(MAKE) --no-print-directory handoff $(HANDOFF_B0_ARGS)

# B0's power intent is its patched copy's, with A1's description of the clamp enable
ifeq ($(HANDOFF_GRADE),b0)
HANDOFF_SOURCE_upf/rcm_top.upf := $(B0_COPY)/upf/rcm_top.upf (upf/rcm_top.upf written by hand with the patches of \
	eco/reset_isolation/, eco/revision_id/, eco/async_reset/, eco/event_order/ and eco/revision_b/ applied)
$(HANDOFF)/upf/rcm_top.upf: $(B0_COPY)/applied
	mkdir -p $(@D)
	cp $(B0_COPY)/upf/rcm_top.upf $@
endif

# Equivalence with B0's RTL, and its bad cases
include tools/revision_b_checks.mk

# Every check above, each run to its end: checks-b0 on the layouts and netlists, which can run
# beside sign-off, and checks-b0-signoff, which reads B0's sign-off runs
CHECKS_B0 := check-floorplan-b0-slice check-floorplan-b0-top check-floorplan-b0-final \
	check-floorplan-b0-footprint check-floorplan-grade-case check-spares-b0-slice check-spares-b0-top \
	check-spares-cases check-upf-b0 measure-b0-slice reset-timing-b0 reset-timing-b0-case \
	equiv-rcm_slice_b0 equiv-bad-rcm_slice_b0 equiv-rcm_top_b0 equiv-spares-case-b0 equiv-bad-rcm_top_b0 \
	equiv-bad-rcm_top_b0-release10
CHECKS_B0_SIGNOFF := handoff-sdc-b0 check-handoff-arcs-b0 check-handoff-arcs-b0-case flat-timing-b0 measure-b0-top \
	check-handoff-sta-b0

# Options given to each check's make, as REVISION_CHECK_ARGS
REVISION_B_CHECK_ARGS ?=

# $(call revision_b_checks,NAME,CHECKS)
define revision_b_checks
@mkdir -p $(REVISION_B_CHECKS_OUT) && rm -f $(REVISION_B_CHECKS_OUT)/$(1).summary
+@for check in $(2); do \
	start=$$(date +%s); echo "== $$check"; \
	$(MAKE) --no-print-directory $(REVISION_B_CHECK_ARGS) $$check && verdict=PASS || verdict=FAIL; \
	printf '%-30s %s %6d s\n' $$check $$verdict $$(( $$(date +%s) - start )) >> $(REVISION_B_CHECKS_OUT)/$(1).summary; \
done
@cat $(REVISION_B_CHECKS_OUT)/$(1).summary
@failures=$$(grep -vc ' PASS ' $(REVISION_B_CHECKS_OUT)/$(1).summary); \
echo "$(1): $$(grep -c ' PASS ' $(REVISION_B_CHECKS_OUT)/$(1).summary) passed, $$failures failed"; test $$failures -eq 0
endef

.PHONY: checks-b0 checks-b0-signoff
checks-b0:
	$(call revision_b_checks,checks-b0,$(CHECKS_B0))

checks-b0-signoff:
	$(call revision_b_checks,checks-b0-signoff,$(CHECKS_B0_SIGNOFF))
