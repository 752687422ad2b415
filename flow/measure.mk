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

.PHONY: measure measure-slice measure-top flat-timing measure-cases

measure: measure-slice measure-top flat-timing

# Slice utilization after placement and on the final layout, and its SLVT share alone
measure-slice:
	$(MEASURE) utilization --def build/rcm_slice/out/placed.def --def $(SLICE_DEF) $(addprefix --lef ,$(MEASURE_LEF))
	$(MEASURE) slvt --block-def $(SLICE_DEF) --block rcm_slice

# The top's channels and the SLVT share at each level and together, from the final DEFs, and the
# static drop of both levels added up from sign-off's reports
measure-top:
	$(MEASURE) channels --def $(TOP_DEF) --lef build/rcm_slice/out/rcm_slice.lef --block rcm_slice
	$(MEASURE) slvt --block-def $(SLICE_DEF) --top-def $(TOP_DEF) --block rcm_slice
	$(MEASURE) ir --block-report $(SIGNOFF_OUT)/rcm_slice/report.json --top-report $(SIGNOFF_OUT)/rcm_top/report.json \
		--top-def $(TOP_DEF) --block rcm_slice

# Flat timing: one session for each mode and corner, as sign-off times each level, on the netlists
# and parasitics that sign-off wrote for both levels. The top's constraints are its hand-off SDC,
# so that port budgets count from the register that the top's own sign-off resolved, not from a
# mean that takes in the slices' flops.
HANDOFF_BUILD ?= build
FLAT_MODES := func func_off shift mbist
FLAT_CORNERS := slow fast
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF
FLAT_NETLISTS := $(SIGNOFF_OUT)/rcm_slice/layout/final.v $(SIGNOFF_OUT)/rcm_top/layout/final.v

define flat_rules
FLAT_SPEF_$(1)_$(2) := $(SIGNOFF_OUT)/rcm_top/parasitics/$(FLAT_SPEF_$(2)).spef \
	$(SIGNOFF_OUT)/rcm_slice/parasitics/$(FLAT_SPEF_$(2)).spef

$(FLAT_OUT)/$(1)_$(2).txt: THREADS := $(MEASURE_THREADS)
$(FLAT_OUT)/$(1)_$(2).txt: flow/scripts/flat_timing.tcl $(HANDOFF_BUILD)/handoff_sdc/rcm_top_$(1).sdc \
		$$(wildcard $(FLAT_NETLISTS) $$(FLAT_SPEF_$(1)_$(2)))
	mkdir -p $(FLAT_OUT)
	FLAT_TOP=rcm_top FLAT_BLOCK=rcm_slice FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(HANDOFF_BUILD)/handoff_sdc/rcm_top_$(1).sdc \
	FLAT_LIBERTY="$(LIBERTY_$(2))" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEF="$$(FLAT_SPEF_$(1)_$(2))" \
	FLAT_INSERTION=$(FLAT_OUT)/$(1)_$(2).insertion.tsv \
	$$(call router_script,flow/scripts/flat_timing.tcl,,$$@.part) > $(FLAT_OUT)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(FLAT_OUT)/$(1)_$(2).log; rm -f $$@.part; false; }
	mv $$@.part $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))

# Insertion is held to its cap in the modes at speed with the slices on. In scan shift the divider
# is bypassed and the clock runs at 100 MHz, so no fabric or engine is balanced to it.
flat-timing: $(FLAT_SUMMARIES)
	$(MEASURE) timing $(FLAT_SUMMARIES)
	$(MEASURE) insertion $(foreach mode,func mbist,$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).insertion.tsv))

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
