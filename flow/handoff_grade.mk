# make handoff also writes the 1.4 GHz grade's views, in build/handoff_1400, by the rules of
# flow/handoff.mk run again with the grade's sources: its layouts and views from build/rcm_slice_1400/out
# and build/rcm_top_1400/out, its sign-off runs' parasitics, its hand-off constraints (make
# handoff-sdc-1400, from constraints/1400 and the shift files), release 1.1's patched power intent,
# its slices-off simulation, and the same bumps and pin order, which its footprint keeps.
HANDOFF_1400 := build/handoff_1400
HANDOFF_1400_ARGS := HANDOFF=$(HANDOFF_1400) HANDOFF_GRADE=1400 \
	HANDOFF_OUT_rcm_slice=build/rcm_slice_1400/out HANDOFF_OUT_rcm_top=build/rcm_top_1400/out \
	HANDOFF_RUN_rcm_slice=build/signoff/rcm_slice_1400 HANDOFF_RUN_rcm_top=build/signoff/rcm_top_1400 \
	HANDOFF_VIEWS_rcm_slice="make views-rcm_slice_1400" HANDOFF_VIEWS_rcm_top="make views-rcm_top_1400" \
	HANDOFF_NETLIST_NOTE_rcm_slice="the grade's final netlist" \
	HANDOFF_NETLIST_NOTE_rcm_top="the grade's final netlist, after its threshold-swap ECO" \
	HANDOFF_GDS_NOTE_rcm_slice="the grade's final GDS" \
	HANDOFF_GDS_NOTE_rcm_top="the grade's final GDS with build/rcm_slice_1400/out/rcm_slice.gds merged" \
	HANDOFF_CONSTRAINTS_rcm_slice=$(HANDOFF_1400_OUT)/sdc HANDOFF_CONSTRAINTS_rcm_top=$(HANDOFF_1400_OUT)/sdc \
	HANDOFF_SDC_NOTE_rcm_slice="make handoff-sdc-1400" HANDOFF_SDC_NOTE_rcm_top="make handoff-sdc-1400" \
	HANDOFF_OFFSIM=build/sims_1400/offsim/offsim_netlist \
	HANDOFF_OFFSIM_COMMAND="make offsim-1400 on build/rcm_top_1400/out/rcm_top.v"

.PHONY: handoff-1400
handoff-1400:
	+$(MAKE) --no-print-directory handoff $(HANDOFF_1400_ARGS)

# In the run for the grade, make handoff is the grade's alone
ifeq ($(HANDOFF_GRADE),)
handoff: handoff-1400
endif

# Pictures of the grade's routed levels for the run records, drawn as release 1.1's (flow/measure.mk)
.PHONY: images-1400
images-1400: runs/img/top_1400_routed.png runs/img/slice_1400_routed.png

$(IMAGE_BUILD)/top_1400_routed_full.png: IMAGE_LEF_rcm_top := $(CELL_LEF) build/rcm_slice_1400/out/rcm_slice.lef
$(IMAGE_BUILD)/top_1400_routed_full.png: build/rcm_top_1400/out/rcm_top.def build/rcm_slice_1400/out/rcm_slice.lef

$(IMAGE_BUILD)/slice_1400_routed_full.png: build/rcm_slice_1400/out/rcm_slice.def flow/scripts/slice_image.tcl
	mkdir -p $(IMAGE_BUILD)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEF_rcm_slice)" IMAGE_DEF=$< IMAGE_OUT=$@ \
		openroad -exit -no_init -threads 1 flow/scripts/slice_image.tcl > $(IMAGE_BUILD)/slice_1400_routed.log 2>&1 \
		|| { tail -5 $(IMAGE_BUILD)/slice_1400_routed.log; false; }
	test -s $@

runs/img/slice_1400_routed.png: $(IMAGE_BUILD)/slice_1400_routed_full.png scripts/shrink_image.py
	python3 scripts/shrink_image.py --factor 2 $< $@
