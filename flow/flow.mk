# Stage targets of both levels: synthesis, then the flow's make with the team's settings and hooks.
# Each stage is redone when the content of its inputs changes (scripts/stamp.py), and the flow's
# own make then restarts from that stage.

include tools/tools.mk

FLOW_MAKE := $(FLOW_HOME)/Makefile
STAMP := python3 scripts/stamp.py
LEVELS := rcm_slice rcm_top

# Each level builds one design (its top module); a speed grade is a level of its own that builds
# the same design into a folder of its own (flow/grade.mk). Its settings are flow/LEVEL plus the
# folders it reads settings from, and its hooks those of the design's short name, plus its own.
DESIGN_rcm_slice := rcm_slice
DESIGN_rcm_top := rcm_top
FLOW_DIRS_rcm_slice := flow/rcm_slice
FLOW_DIRS_rcm_top := flow/rcm_top
HOOK_DIRS_rcm_slice := flow/scripts
HOOK_DIRS_rcm_top := flow/scripts

# Liberty of each corner: LVT first, since the first file sets the units, then SLVT and RVT,
# and the SRAM views (typical only) last
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_corner = $(foreach vt,LVT SLVT RVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeram_256x128.lib
LIBERTY_slow := $(call asap7_corner,SS)
LIBERTY_typical := $(call asap7_corner,TT)
LIBERTY_fast := $(call asap7_corner,FF)

# RTL, package first; the slice is a black box at the top
RTL_COMMON := rtl/rcm_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(RTL_SLICE) $(sort $(wildcard rtl/top/*.sv))
BLACKBOXES_rcm_slice :=
BLACKBOXES_rcm_top := rcm_slice
RTL_rcm_slice := $(RTL_SLICE)
RTL_rcm_top := $(RTL_TOP)

# Hardened blocks' timing views, beside the kit's Liberty
MACRO_LIBERTY_slow_rcm_top := build/rcm_slice/out/rcm_slice_slow.lib
MACRO_LIBERTY_typical_rcm_top := build/rcm_slice/out/rcm_slice_typical.lib
MACRO_LIBERTY_fast_rcm_top := build/rcm_slice/out/rcm_slice_fast.lib

# The slice's views and layout are inputs of the top from its floorplan on: built first, and the
# top is redone from there when their content changes
BLOCK_VIEWS_rcm_slice :=
BLOCK_VIEWS_rcm_top := build/rcm_slice/out/rcm_slice.lef build/rcm_slice/out/rcm_slice_slow.lib \
	build/rcm_slice/out/rcm_slice_typical.lib build/rcm_slice/out/rcm_slice_fast.lib \
	build/rcm_slice/out/rcm_slice.gds

# Constraints that synthesis and the flow read, with the files they source. The flow's leave
# scan_en free, so that shift paths get hold repair.
SYNTH_SDC_rcm_slice := constraints/rcm_slice_flow.sdc
SYNTH_SDC_rcm_top := constraints/rcm_top_func.sdc
FLOW_SDC_rcm_slice := constraints/rcm_slice_flow.sdc
FLOW_SDC_rcm_top := constraints/rcm_top_flow.sdc
SDC_FILES_rcm_slice := $(addprefix constraints/rcm_slice_,flow.sdc clock.sdc ports.sdc)
SDC_FILES_rcm_top := $(wildcard constraints/rcm_top_*.sdc constraints/rcm_top_*.tcl)

# The flow's barred cells, given on the command line because the platform sets them after
# the design's settings: its own list, DFFHQx4 (no scan twin) and the scan flops and clock
# gates, which only the scan script and the RTL place.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: FORCE
FORCE:

# The speed grades' levels, built from the same scripts, and the revision levels of releases 1.3
# and 1.4
include flow/grade.mk
include flow/revision_a.mk
include flow/revision_b.mk

# Synthesis
define synth_rules
.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(DESIGN_$(1)).v

build/$(1)/stamps/synth.hash: FORCE $$(SYNTH_NEEDS_$(1))
	@$$(STAMP) $$@ $$(RTL_$(1)) $$(SDC_FILES_$(1)) $$(SYNTH_TOOL_FILES) --text "$$(BLACKBOXES_$(1))$$(if $$(SYNTH_KEEP_WHOLE_$(1)), $$(SYNTH_KEEP_WHOLE_$(1)))"

build/$(1)/synth/$(DESIGN_$(1)).v: build/$(1)/stamps/synth.hash
	mkdir -p build/$(1)/synth
	@echo "synthesis of $(1)"
	@$$(call synthesize,$(DESIGN_$(1)),$$(RTL_$(1)),$$(SYNTH_SDC_$(1)),$$(BLACKBOXES_$(1)),$$@,build/$(1)/synth,$$(SYNTH_KEEP_WHOLE_$(1)))
	grep -E "cells|area|slack" build/$(1)/synth/results.txt || true
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(REVISION_LEVELS) $(REVISION_B_LEVELS),$(eval $(call synth_rules,$(level))))

# Flow stages. The flow starts from the synthesized netlist: its own synthesis is marked
# old (-o), and its first database is removed whenever the netlist's content changes.
define flow_rules
FLOW_WORK_$(1) := $(CURDIR)/build/$(1)/flow
RESULTS_$(1) := $$(FLOW_WORK_$(1))/results/asap7/$(1)/base
FLOW_$(1) = $$(MAKE) --no-print-directory -f $$(FLOW_MAKE) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(FLOW_WORK_$(1)) \
	NUM_CORES=$$(THREADS) OPENROAD_EXE=$$(ROUTER_EXE) DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
	-o $$(RESULTS_$(1))/1_2_yosys.v -o $$(RESULTS_$(1))/1_2_yosys.sdc $$(ROUTER_FLOW_ARGS_$(1))

build/$(1)/stamps/netlist.hash: build/$(1)/synth/$(DESIGN_$(1)).v
	@$$(STAMP) $$@ $$<

$$(RESULTS_$(1))/1_2_yosys.v: build/$(1)/stamps/netlist.hash
	mkdir -p $$(RESULTS_$(1))
	cp build/$(1)/synth/$(DESIGN_$(1)).v $$@
	cp $$(FLOW_SDC_$(1)) $$(RESULTS_$(1))/1_2_yosys.sdc
	rm -f $$(RESULTS_$(1))/1_synth.odb $$(RESULTS_$(1))/1_synth.sdc

# A level's settings are flow/LEVEL/config.mk with a file for each stage (floorplan.mk, place.mk,
# cts.mk, route.mk), and its hook scripts flow/scripts/SHORT_*.tcl; those named for a later stage
# count there, the rest (floorplan, pins, macros, grid and what they source) for the floorplan.
# The picture scripts (SHORT_image.tcl) only draw a built layout, and count for no stage.
SHORT_$(1) := $(subst rcm_,,$(DESIGN_$(1)))
HOOKS_$(1) := $$(filter-out %_image.tcl,$$(wildcard $$(addsuffix /$$(SHORT_$(1))_*.tcl,$$(HOOK_DIRS_$(1)))))
stage_hooks_$(1) = $$(filter $$(addsuffix /$$(SHORT_$(1))_$$(1)%,$$(HOOK_DIRS_$(1))),$$(HOOKS_$(1)))
LATER_HOOKS_$(1) := $$(foreach stage,place cts route final views,$$(call stage_hooks_$(1),$$(stage)))
stage_settings_$(1) = $$(wildcard $$(addsuffix /$$(1).mk,$$(FLOW_DIRS_$(1))))

build/$(1)/stamps/floorplan.hash: FORCE $$(BLOCK_VIEWS_$(1))
	@$$(STAMP) $$@ $$(addsuffix /config.mk,$$(FLOW_DIRS_$(1))) $$(call stage_settings_$(1),floorplan) $$(SDC_FILES_$(1)) \
		$$(filter-out $$(LATER_HOOKS_$(1)),$$(HOOKS_$(1))) \
		flow/scripts/scan.tcl $$(ROUTER_HOOK_FILES) $$(ROUTER_HOOK_FILES_$(1)) $$(BLOCK_VIEWS_$(1)) --text "$$(strip $$(FLOW_DONT_USE) $$(ROUTER_FLOW_ARGS_$(1)))"
build/$(1)/stamps/place.hash: FORCE
	@$$(STAMP) $$@ $$(call stage_settings_$(1),place) $$(call stage_hooks_$(1),place) \
		flow/scripts/scan.tcl $$(PLACE_FILES_$(1))
build/$(1)/stamps/cts.hash: FORCE
	@$$(STAMP) $$@ $$(call stage_settings_$(1),cts) $$(call stage_hooks_$(1),cts)
build/$(1)/stamps/route.hash: FORCE
	@$$(STAMP) $$@ $$(call stage_settings_$(1),route) $$(call stage_hooks_$(1),route)

$$(RESULTS_$(1))/2_floorplan.odb: $$(RESULTS_$(1))/1_2_yosys.v build/$(1)/stamps/floorplan.hash
	$$(FLOW_$(1)) clean_floorplan
	$$(FLOW_$(1)) floorplan
$$(RESULTS_$(1))/3_place.odb: $$(RESULTS_$(1))/2_floorplan.odb build/$(1)/stamps/place.hash
	$$(FLOW_$(1)) clean_place
	$$(FLOW_$(1)) place
$$(RESULTS_$(1))/4_cts.odb: $$(RESULTS_$(1))/3_place.odb build/$(1)/stamps/cts.hash
	$$(FLOW_$(1)) clean_cts
	$$(FLOW_$(1)) cts
$$(RESULTS_$(1))/5_route.odb: $$(RESULTS_$(1))/4_cts.odb build/$(1)/stamps/route.hash
	$$(FLOW_$(1)) clean_route
	$$(FLOW_$(1)) route
$$(RESULTS_$(1))/6_final.odb: $$(RESULTS_$(1))/5_route.odb
	$$(FLOW_$(1)) clean_finish
	$$(FLOW_$(1)) finish
	$$(FINISH_ECO_$(1))

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
floorplan-$(1): $$(RESULTS_$(1))/2_floorplan.odb
place-$(1): build/$(1)/out/placed.def build/$(1)/reports/3_place.txt
cts-$(1): $$(RESULTS_$(1))/4_cts.odb build/$(1)/reports/4_cts.txt
route-$(1): $$(RESULTS_$(1))/5_route.odb build/$(1)/reports/5_route.txt
final-$(1): build/$(1)/out/$(DESIGN_$(1)).def build/$(1)/out/$(DESIGN_$(1)).spef build/$(1)/reports/6_final.txt

# Slack, area and Vt mix of each saved stage, at both corners
build/$(1)/reports/%.txt: $$(RESULTS_$(1))/%.odb flow/scripts/report_timing.tcl
	mkdir -p build/$(1)/reports
	LIBERTY_SLOW="$$(LIBERTY_slow) $$(MACRO_LIBERTY_slow_$(1))" LIBERTY_FAST="$$(LIBERTY_fast) $$(MACRO_LIBERTY_fast_$(1))" \
	LAYOUT_SDC=$$(RESULTS_$(1))/$$*.sdc $$(call router_script,flow/scripts/report_timing.tcl,$$<,$$@) > $$@.log 2>&1 \
		|| { tail -20 $$@.log; false; }
	mv $$@.log $$@
	grep -E "^(stage|setup_|hold_|cells|slvt_|Design area)" $$@

# Canonical outputs, as DEF for the tools that can't read the flow's database
build/$(1)/out/placed.def: $$(RESULTS_$(1))/3_place.odb
	mkdir -p build/$(1)/out
	$$(call router_script,flow/scripts/write_def.tcl,$$<,$$@)
build/$(1)/out/$(DESIGN_$(1)).def: $$(RESULTS_$(1))/6_final.odb
	mkdir -p build/$(1)/out
	$$(call router_script,flow/scripts/write_def.tcl,$$<,$$@)
	cp $$(RESULTS_$(1))/6_final.gds build/$(1)/out/$(DESIGN_$(1)).gds
	cp $$(RESULTS_$(1))/6_final.v build/$(1)/out/$(DESIGN_$(1)).v
build/$(1)/out/$(DESIGN_$(1)).gds build/$(1)/out/$(DESIGN_$(1)).v: build/$(1)/out/$(DESIGN_$(1)).def ;
build/$(1)/out/$(DESIGN_$(1)).spef: $$(RESULTS_$(1))/6_final.odb
	mkdir -p build/$(1)/out
	cp $$(RESULTS_$(1))/6_final.spef $$@
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(REVISION_LEVELS) $(REVISION_B_LEVELS),$(eval $(call flow_rules,$(level))))

# Views of each level: an abstract and one timing view a corner, each corner in a session of its
# own, from the routed level with its tree and extracted parasitics, which they build first. The
# slice's are for the top, written from constraints without a driving cell; the top's are for
# hand-off.
VIEW_SDC_rcm_slice := constraints/rcm_slice_views.sdc
VIEW_SDC_rcm_top := constraints/rcm_top_func.sdc

define views_rules
VIEW_SOURCE_$(1) := $$(RESULTS_$(1))/6_final.odb
VIEW_SPEF_$(1) := $$(RESULTS_$(1))/6_final.spef

.PHONY: views-$(1)
views-$(1): $(foreach corner,slow typical fast,build/$(1)/out/$(DESIGN_$(1))_$(corner).lib) build/$(1)/out/$(DESIGN_$(1)).lef

build/$(1)/out/$(DESIGN_$(1))_%.lib: $$(VIEW_SOURCE_$(1)) $$(VIEW_SDC_$(1)) flow/scripts/views.tcl
	mkdir -p build/$(1)/out
	VIEW_DESIGN=$(DESIGN_$(1)) VIEW_SDC=$$(VIEW_SDC_$(1)) VIEW_CORNER=$$* VIEW_SPEF=$$(VIEW_SPEF_$(1)) \
	VIEW_TREE=$$(if $$(VIEW_SPEF_$(1)),1,0) VIEW_LIBERTY="$$(LIBERTY_$$*) $$(MACRO_LIBERTY_$$*_$(1))" \
	$$(call router_script,flow/scripts/views.tcl,$$<,$$@) > build/$(1)/out/views_$$*.log 2>&1 \
		|| { tail -20 build/$(1)/out/views_$$*.log; false; }

build/$(1)/out/$(DESIGN_$(1)).lef: build/$(1)/out/$(DESIGN_$(1))_slow.lib
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(REVISION_LEVELS) $(REVISION_B_LEVELS),$(eval $(call views_rules,$(level))))

.PHONY: views-slice views-top
views-slice: views-rcm_slice
views-top: views-rcm_top

# Each level's floorplan and scan targets on its placed design, and the bad case that the
# check must catch
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF := $(addprefix $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
FLOORPLAN_LEF_rcm_slice := $(CELL_LEF) $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x128.lef
FLOORPLAN_LEF_rcm_top := $(CELL_LEF) build/rcm_slice/out/rcm_slice.lef
check_floorplan = python3 scripts/check_floorplan.py --settings flow/$(1)/config.mk $(addprefix --lef ,$(FLOORPLAN_LEF_$(1)))

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-final-slice check-floorplan-cases
check-floorplan-slice: build/rcm_slice/out/placed.def
	$(call check_floorplan,rcm_slice) --def $<

check-floorplan-top: build/rcm_top/out/placed.def
	$(call check_floorplan,rcm_top) --def $<

# The routed slice too, which also shows whether any wire runs above the slice's top layer
check-floorplan-final-slice: build/rcm_slice/out/rcm_slice.def
	$(call check_floorplan,rcm_slice) --routed --def $<

check-floorplan-cases:
	$(call check_floorplan,rcm_slice) --def tests/cases/floorplan_slice_bad.def \
		--expect "ev_data[0] on the south edge" --expect "ev_data[0] on M4" \
		--expect "u_ctx_tx.u_sram is turned R90" --expect "u_desc.u_sram (R0) has its pins on its west side" \
		--expect "crowding_buffer lies within the halo" --expect "supply pin VDD on M5" \
		--expect "ends at scan_out[1]" --expect "scan_in[1] has no net" --expect "utilization"
