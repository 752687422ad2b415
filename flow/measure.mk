# Targets that sign-off does not measure, and flat timing of the top with its slices

MEASURE := python3 scripts/measure_targets.py
MEASURE_THREADS := 4
SIGNOFF_OUT := build/signoff
FLAT_OUT := build/flat

# Kit and SRAM LEF for the slice's utilization, and the slice's abstract for the top's channels
MEASURE_LEF := $(addprefix $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef)
SLICE_DEF := build/rcm_slice/out/rcm_slice.def
TOP_DEF := build/rcm_top/out/rcm_top.def

.PHONY: measure measure-slice measure-top flat-timing measure-cases measure-top-eco flat-timing-eco

measure: measure-slice measure-top flat-timing

# Slice utilization after placement and on the final layout, and its SLVT share alone
measure-slice:
	$(MEASURE) utilization --def build/rcm_slice/out/placed.def --def $(SLICE_DEF) $(addprefix --lef ,$(MEASURE_LEF))
	$(MEASURE) slvt --block-def $(SLICE_DEF) --block rcm_slice

# The top's channels and the SLVT share at each level and together, from the final DEFs, and the
# static drop of both levels added up from sign-off's reports
define measure_top_commands
$(MEASURE) channels --def $(1) --lef build/rcm_slice/out/rcm_slice.lef --block rcm_slice
$(MEASURE) slvt --block-def $(SLICE_DEF) --top-def $(1) --block rcm_slice
$(MEASURE) ir --block-report $(SIGNOFF_OUT)/rcm_slice/report.json --top-report $(2)/report.json \
	--top-def $(1) --block rcm_slice
endef
measure-top:
	$(call measure_top_commands,$(TOP_DEF),$(SIGNOFF_OUT)/rcm_top)

# The reset isolation ECO's top, with the ECO's own sign-off run. FLAT_ECO_SIGNOFF may point at
# another run of it.
ECO_TOP_OUT ?= build/rcm_top_eco/out
ECO_TOP_DEF := $(ECO_TOP_OUT)/rcm_top.def
FLAT_ECO_SIGNOFF ?= $(SIGNOFF_OUT)/rcm_top_reset_isolation
measure-top-eco:
	$(call measure_top_commands,$(ECO_TOP_DEF),$(FLAT_ECO_SIGNOFF))

# Flat timing: one session for each mode and corner, as sign-off times each level, on the netlists
# and parasitics that sign-off wrote for both levels. The top's constraints are its hand-off SDC,
# so that port budgets count from the register that the top's own sign-off resolved, not from a
# mean that takes in the slices' flops.
HANDOFF_BUILD ?= build
FLAT_MODES := func func_off shift mbist
FLAT_CORNERS := slow fast
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

# $(call flat_rules,MODE,CORNER,OUTPUT FOLDER,TOP SIGN-OFF RUN,TOP SDC FOLDER)
define flat_rules
FLAT_NETLISTS_$(3) := $(SIGNOFF_OUT)/rcm_slice/layout/final.v $(4)/layout/final.v
FLAT_SPEF_$(3)_$(1)_$(2) := $(4)/parasitics/$(FLAT_SPEF_$(2)).spef \
	$(SIGNOFF_OUT)/rcm_slice/parasitics/$(FLAT_SPEF_$(2)).spef

$(3)/$(1)_$(2).txt: THREADS := $(MEASURE_THREADS)
$(3)/$(1)_$(2).txt: flow/scripts/flat_timing.tcl $(5)/rcm_top_$(1).sdc \
		$$(wildcard $$(FLAT_NETLISTS_$(3)) $$(FLAT_SPEF_$(3)_$(1)_$(2)))
	mkdir -p $(3)
	FLAT_TOP=rcm_top FLAT_BLOCK=rcm_slice FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(5)/rcm_top_$(1).sdc \
	FLAT_LIBERTY="$(LIBERTY_$(2))" FLAT_NETLISTS="$$(FLAT_NETLISTS_$(3))" FLAT_SPEF="$$(FLAT_SPEF_$(3)_$(1)_$(2))" \
	FLAT_INSERTION=$(3)/$(1)_$(2).insertion.tsv \
	$$(call router_script,flow/scripts/flat_timing.tcl,,$$@.part) > $(3)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(3)/$(1)_$(2).log; rm -f $$@.part; false; }
	mv $$@.part $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(eval $(call flat_rules,$(mode),$(corner),$(FLAT_OUT),$(SIGNOFF_OUT)/rcm_top,$(HANDOFF_BUILD)/handoff_sdc))))

flat_summaries = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner).txt))
FLAT_SUMMARIES := $(call flat_summaries,$(FLAT_OUT))

# Insertion is held to its cap in the modes at speed with the slices on. In scan shift the divider
# is bypassed and the clock runs at 100 MHz, so no fabric or engine is balanced to it.
define flat_timing_commands
$(MEASURE) timing $(call flat_summaries,$(1))
$(MEASURE) insertion $(foreach mode,func mbist,$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner).insertion.tsv))
endef
flat-timing: $(FLAT_SUMMARIES)
	$(call flat_timing_commands,$(FLAT_OUT))

# The ECO's top, as its sign-off exported and extracted it, with its hand-off constraints from the
# patched copy
FLAT_ECO_OUT := build/eco_checks/flat
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(eval $(call flat_rules,$(mode),$(corner),$(FLAT_ECO_OUT),$(FLAT_ECO_SIGNOFF),build/handoff_eco/sdc))))

flat-timing-eco: $(call flat_summaries,$(FLAT_ECO_OUT))
	$(call flat_timing_commands,$(FLAT_ECO_OUT))

# Each check on a bad input, which it must fail with the failures named
MEASURE_CASES := tests/cases/measure
measure-cases:
	$(MEASURE) --expect "utilization of $(MEASURE_CASES)/crowded_slice.def" \
		utilization --def $(MEASURE_CASES)/crowded_slice.def $(addprefix --lef ,$(MEASURE_LEF))
	$(MEASURE) --expect "channel u_slice0 to u_slice2 is 20.00 um" --expect "channel west edge to u_slice0 is 14.00 um" \
		channels --def $(MEASURE_CASES)/wide_channels_top.def --lef $(MEASURE_CASES)/slice_outline.lef --block rcm_slice
	$(MEASURE) --expect "cells in rcm_slice" --expect "cells in together" \
		slvt --block-def $(MEASURE_CASES)/slvt_heavy_slice.def --top-def $(MEASURE_CASES)/wide_channels_top.def --block rcm_slice
	$(MEASURE) --expect "flat setup slack -12.5 ps in func slow" --expect "flat hold slack -3.0 ps in shift fast" \
		--expect "12 drivers with loads have no parasitics in shift fast" \
		timing $(MEASURE_CASES)/flat_func_slow.txt $(MEASURE_CASES)/flat_shift_fast.txt
	$(MEASURE) --expect "insertion of clk is 675.0 ps" --expect "insertion of axi_clk is 781.0 ps" \
		insertion $(MEASURE_CASES)/late_insertion.tsv
	$(MEASURE) --expect "static drop on VDD_RING" --expect "static drop on VSS" \
		ir --block-report $(MEASURE_CASES)/ir_slice_report.json --top-report $(MEASURE_CASES)/ir_top_report.json \
		--top-def $(MEASURE_CASES)/wide_channels_top.def --block rcm_slice
	$(MEASURE) --expect "can't measure: $(MEASURE_CASES)/missing/report.json is missing" \
		ir --block-report $(MEASURE_CASES)/missing/report.json --top-report $(MEASURE_CASES)/ir_top_report.json \
		--top-def $(MEASURE_CASES)/wide_channels_top.def --block rcm_slice

# Pictures for the README and the plan, drawn by OpenROAD from the build's DEFs and shrunk
# afterwards. The top's leave out the supply grid and are drawn at 0.25 um a pixel, the routed
# slice's at 0.1 um a pixel with its straps and cell density. They are committed under runs/img.
IMAGE_LEF_rcm_top := $(FLOORPLAN_LEF_rcm_top)
IMAGE_LEF_rcm_slice := $(FLOORPLAN_LEF_rcm_slice)
IMAGE_BUILD ?= build/img
IMAGE_SLICE_DEF ?= $(SLICE_DEF)
.PHONY: images
images: runs/img/top_placed.png runs/img/top_routed.png runs/img/slice_routed.png

$(IMAGE_BUILD)/top_placed_full.png: build/rcm_top/out/placed.def
$(IMAGE_BUILD)/top_routed_full.png: build/rcm_top/out/rcm_top.def
$(IMAGE_BUILD)/top_%_full.png: flow/scripts/top_image.tcl
	mkdir -p $(IMAGE_BUILD)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEF_rcm_top)" IMAGE_DEF=$(filter %.def,$^) IMAGE_OUT=$@ \
		openroad -exit -no_init -threads 1 flow/scripts/top_image.tcl > $(IMAGE_BUILD)/top_$*.log 2>&1 \
		|| { tail -5 $(IMAGE_BUILD)/top_$*.log; false; }
	test -s $@

runs/img/top_%.png: $(IMAGE_BUILD)/top_%_full.png scripts/shrink_image.py
	python3 scripts/shrink_image.py --factor 3 $< $@

$(IMAGE_BUILD)/slice_routed_full.png: $(IMAGE_SLICE_DEF) flow/scripts/slice_image.tcl
	mkdir -p $(IMAGE_BUILD)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEF_rcm_slice)" IMAGE_DEF=$< IMAGE_OUT=$@ \
		openroad -exit -no_init -threads 1 flow/scripts/slice_image.tcl > $(IMAGE_BUILD)/slice_routed.log 2>&1 \
		|| { tail -5 $(IMAGE_BUILD)/slice_routed.log; false; }
	test -s $@

runs/img/slice_routed.png: $(IMAGE_BUILD)/slice_routed_full.png scripts/shrink_image.py
	python3 scripts/shrink_image.py --factor 2 $< $@
