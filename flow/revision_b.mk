# Release 1.4: revision B0 of the 1.2 GHz grade, a base on all layers. Its RTL is revision A1's (the
# patches of eco/reset_isolation, eco/revision_id and eco/async_reset) with eco/event_order (the
# slices emptied while BIST holds their SRAMs, and returns in flight ordered before a context access)
# and eco/revision_b (ID 0x52434DB0). Both levels are built at 833 ps in release 1.1's footprint with
# revision A0's spare groups; the reset that A1 made by a metal-only ECO is synthesized.
REVISION_B_LEVELS := rcm_slice_b0 rcm_top_b0

# The 1.4 GHz grade's copy (flow/grade.mk), and B0's
$(eval $(call revision_copy_rules,event_order,reset_isolation event_order))
$(eval $(call revision_copy_rules,revision_b,reset_isolation revision_id async_reset event_order revision_b))
B0_COPY := build/eco/revision_b

DESIGN_rcm_slice_b0 := rcm_slice
DESIGN_rcm_top_b0 := rcm_top
FLOW_DIRS_rcm_slice_b0 := flow/rcm_slice flow/rcm_slice_b0
FLOW_DIRS_rcm_top_b0 := flow/rcm_top flow/rcm_top_b0
HOOK_DIRS_rcm_slice_b0 := flow/scripts flow/scripts/a0
HOOK_DIRS_rcm_top_b0 := flow/scripts flow/scripts/a0 flow/scripts/b0
PLACE_FILES_rcm_slice_b0 := flow/scripts/spares.tcl
PLACE_FILES_rcm_top_b0 := flow/scripts/spares.tcl

# RTL of the patched copy; the top's has the revision bits and the core reset of its own files
RTL_rcm_slice_b0 = $(patsubst %,$(B0_COPY)/%,$(RTL_SLICE))
RTL_rcm_top_b0 = $(patsubst %,$(B0_COPY)/%,$(RTL_TOP)) $(B0_COPY)/rtl/top/rcm_revision_bit.sv $(B0_COPY)/rtl/top/rcm_reset_core.sv
SYNTH_NEEDS_rcm_slice_b0 := $(B0_COPY)/applied
SYNTH_NEEDS_rcm_top_b0 := $(B0_COPY)/applied
BLACKBOXES_rcm_slice_b0 :=
BLACKBOXES_rcm_top_b0 := rcm_slice
SYNTH_KEEP_WHOLE_rcm_top_b0 := rcm_revision_bit*

# Constraints: the slice's flow reads release 1.0's, its views the patched copy's; the top's are the
# patched copy's, and its flow adds its own margins (constraints/revision_b)
SYNTH_SDC_rcm_slice_b0 := constraints/rcm_slice_flow.sdc
SYNTH_SDC_rcm_top_b0 := $(B0_COPY)/constraints/rcm_top_func.sdc
FLOW_SDC_rcm_slice_b0 := constraints/rcm_slice_flow.sdc
FLOW_SDC_rcm_top_b0 := constraints/revision_b/rcm_top_b0_flow.sdc
SDC_FILES_rcm_slice_b0 := $(SDC_FILES_rcm_slice)
SDC_FILES_rcm_top_b0 = constraints/revision_b/rcm_top_b0_flow.sdc \
	$(addprefix $(B0_COPY)/constraints/rcm_top_,flow.sdc func.sdc clocks.tcl variation.tcl ports.tcl)

# B0's top places B0's slice
B0_SLICE_OUT := build/rcm_slice_b0/out
MACRO_LIBERTY_slow_rcm_top_b0 := $(B0_SLICE_OUT)/rcm_slice_slow.lib
MACRO_LIBERTY_typical_rcm_top_b0 := $(B0_SLICE_OUT)/rcm_slice_typical.lib
MACRO_LIBERTY_fast_rcm_top_b0 := $(B0_SLICE_OUT)/rcm_slice_fast.lib
BLOCK_VIEWS_rcm_slice_b0 :=
BLOCK_VIEWS_rcm_top_b0 := $(addprefix $(B0_SLICE_OUT)/rcm_slice,.lef _slow.lib _typical.lib _fast.lib .gds)

VIEW_SDC_rcm_slice_b0 := $(B0_COPY)/constraints/rcm_slice_views.sdc
VIEW_SDC_rcm_top_b0 := $(B0_COPY)/constraints/rcm_top_func.sdc

.PHONY: revision-b0
revision-b0: final-rcm_slice_b0 views-rcm_slice_b0 final-rcm_top_b0 views-rcm_top_b0

# Pictures of B0's routed levels for the README and the run records, drawn as release 1.0's
# (flow/measure.mk): the top with B0's slices as abstracts, and the slice
IMAGE_BUILD ?= build/img
.PHONY: images-b0
images-b0: runs/img/top_b0_routed.png runs/img/slice_b0_routed.png

$(IMAGE_BUILD)/top_b0_routed_full.png: IMAGE_LEF_rcm_top = $(CELL_LEF) $(B0_SLICE_OUT)/rcm_slice.lef
$(IMAGE_BUILD)/top_b0_routed_full.png: build/rcm_top_b0/out/rcm_top.def $(B0_SLICE_OUT)/rcm_slice.lef

$(IMAGE_BUILD)/slice_b0_routed_full.png: build/rcm_slice_b0/out/rcm_slice.def flow/scripts/slice_image.tcl
	mkdir -p $(IMAGE_BUILD)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEF_rcm_slice)" IMAGE_DEF=$< IMAGE_OUT=$@ \
		openroad -exit -no_init -threads 1 flow/scripts/slice_image.tcl > $(IMAGE_BUILD)/slice_b0_routed.log 2>&1 \
		|| { tail -5 $(IMAGE_BUILD)/slice_b0_routed.log; false; }
	test -s $@

runs/img/slice_b0_routed.png: $(IMAGE_BUILD)/slice_b0_routed_full.png scripts/shrink_image.py
	python3 scripts/shrink_image.py --factor 2 $< $@
