# Release 1.3: revision A of the 1.2 GHz grade. A0 is the base on all layers: release 1.1's RTL with
# the revision field (eco/revision_id/), built at 833 ps in release 1.1's footprint, with spare cell
# groups at both levels. A1 is a metal-only ECO on A0's routed top (eco/async_reset/).
REVISION_LEVELS := rcm_slice_a0 rcm_top_a0

# Copies of the frozen sources with release 1.1's patches and then each revision's, redone when a
# source or patch changes: $(call revision_copy_rules,NAME,PATCH FOLDERS IN ORDER)
revision_patches = $(foreach dir,$(1),$(sort $(wildcard eco/$(dir)/*.patch)))
define revision_copy_rules
.PHONY: eco-copy-$(1)
eco-copy-$(1): build/eco/$(1)/applied

build/eco/$(1).hash: FORCE
	@mkdir -p build/eco
	@$$(STAMP) $$@ $$(shell find rtl tb upf constraints -path constraints/1400 -prune -o -path constraints/revision_a -prune \
		-o -path constraints/revision_b -prune -o -type f -print | sort) \
		$$(call revision_patches,$(2))
build/eco/$(1)/applied: build/eco/$(1).hash
	rm -rf build/eco/$(1)
	mkdir -p build/eco/$(1)
	cp -r rtl tb upf constraints build/eco/$(1)/
	rm -rf build/eco/$(1)/constraints/1400 build/eco/$(1)/constraints/revision_a build/eco/$(1)/constraints/revision_b
	for patch in $$(call revision_patches,$(2)); do patch -s -p1 -d build/eco/$(1) < $$$$patch || exit 1; done
	touch $$@
endef
$(eval $(call revision_copy_rules,revision_id,reset_isolation revision_id))
$(eval $(call revision_copy_rules,async_reset,reset_isolation revision_id async_reset))

A0_COPY := build/eco/revision_id
A1_COPY := build/eco/async_reset

DESIGN_rcm_slice_a0 := rcm_slice
DESIGN_rcm_top_a0 := rcm_top
FLOW_DIRS_rcm_slice_a0 := flow/rcm_slice flow/rcm_slice_a0
FLOW_DIRS_rcm_top_a0 := flow/rcm_top flow/rcm_top_a0
HOOK_DIRS_rcm_slice_a0 := flow/scripts flow/scripts/a0
HOOK_DIRS_rcm_top_a0 := flow/scripts flow/scripts/a0
PLACE_FILES_rcm_slice_a0 := flow/scripts/spares.tcl
PLACE_FILES_rcm_top_a0 := flow/scripts/spares.tcl

# RTL: the slice's is release 1.0's (the copy leaves it unchanged); the top's has the revision field
RTL_rcm_slice_a0 = $(patsubst %,$(A0_COPY)/%,$(RTL_SLICE))
RTL_rcm_top_a0 = $(patsubst %,$(A0_COPY)/%,$(RTL_TOP)) $(A0_COPY)/rtl/top/rcm_revision_bit.sv
SYNTH_NEEDS_rcm_slice_a0 := $(A0_COPY)/applied
SYNTH_NEEDS_rcm_top_a0 := $(A0_COPY)/applied $(GRADE_RTL_COPY)/applied
BLACKBOXES_rcm_slice_a0 :=
BLACKBOXES_rcm_top_a0 := rcm_slice
# Each revision bit's module is kept whole, so that its tie cell drives a net of its own
SYNTH_KEEP_WHOLE_rcm_top_a0 := rcm_revision_bit*

# Constraints: the slice's are release 1.0's; the top's are release 1.1's, and its flow's add the
# margins that A1 needs (constraints/revision_a)
SYNTH_SDC_rcm_slice_a0 := constraints/rcm_slice_flow.sdc
SYNTH_SDC_rcm_top_a0 := $(GRADE_RTL_COPY)/constraints/rcm_top_func.sdc
FLOW_SDC_rcm_slice_a0 := constraints/rcm_slice_flow.sdc
FLOW_SDC_rcm_top_a0 := constraints/revision_a/rcm_top_a0_flow.sdc
SDC_FILES_rcm_slice_a0 := $(SDC_FILES_rcm_slice)
SDC_FILES_rcm_top_a0 = constraints/revision_a/rcm_top_a0_flow.sdc \
	$(addprefix $(GRADE_RTL_COPY)/constraints/rcm_top_,flow.sdc func.sdc clocks.tcl variation.tcl ports.tcl)

# A0's top places A0's slice
A0_SLICE_OUT := build/rcm_slice_a0/out
MACRO_LIBERTY_slow_rcm_top_a0 := $(A0_SLICE_OUT)/rcm_slice_slow.lib
MACRO_LIBERTY_typical_rcm_top_a0 := $(A0_SLICE_OUT)/rcm_slice_typical.lib
MACRO_LIBERTY_fast_rcm_top_a0 := $(A0_SLICE_OUT)/rcm_slice_fast.lib
BLOCK_VIEWS_rcm_slice_a0 :=
BLOCK_VIEWS_rcm_top_a0 := $(addprefix $(A0_SLICE_OUT)/rcm_slice,.lef _slow.lib _typical.lib _fast.lib .gds)

VIEW_SDC_rcm_slice_a0 := constraints/rcm_slice_views.sdc
VIEW_SDC_rcm_top_a0 := $(GRADE_RTL_COPY)/constraints/rcm_top_func.sdc

.PHONY: revision-a0
revision-a0: final-rcm_slice_a0 views-rcm_slice_a0 final-rcm_top_a0 views-rcm_top_a0

# A0's room for A1 on its final database at SS, with A0's flow constraints, which hold the margins
# (flow/scripts/a0/margin_report.tcl); a group that finds no path fails the report
.PHONY: margins-a0
margins-a0: build/rcm_top_a0/reports/margins.txt
	grep -E "^(margin|A0 margins)" $<

build/rcm_top_a0/reports/margins.txt: build/rcm_top_a0/out/rcm_top.spef flow/scripts/a0/margin_report.tcl \
		constraints/revision_a/rcm_top_a0_flow.sdc
	mkdir -p build/rcm_top_a0/reports
	LIBERTY="$(LIBERTY_slow) $(MACRO_LIBERTY_slow_rcm_top_a0)" MODE_SDC=constraints/revision_a/rcm_top_a0_flow.sdc \
	LAYOUT_SPEF=build/rcm_top_a0/out/rcm_top.spef \
	$(call router_script,flow/scripts/a0/margin_report.tcl,$(A0_TOP_RESULTS)/6_final.odb,$@) > $@.log 2>&1 \
		|| { grep -E "^(margin|A0 margins|Error)" $@.log; tail -5 $@.log; false; }
	grep -v -E "^(read |\[WARNING STA-11)" $@.log > $@
	rm $@.log

# ---- Revision A1: the metal-only ECO on A0's routed top

# Synthesis of A1's RTL, which sign-off's equivalence compares with the ECO's netlist
RTL_rcm_top_a1 = $(patsubst %,$(A1_COPY)/%,$(RTL_TOP)) $(A1_COPY)/rtl/top/rcm_revision_bit.sv $(A1_COPY)/rtl/top/rcm_reset_core.sv
build/rcm_top_a1/stamps/synth.hash: FORCE $(A1_COPY)/applied
	@mkdir -p build/rcm_top_a1/stamps
	@$(STAMP) $@ $(RTL_rcm_top_a1) $(A1_COPY)/constraints/rcm_top_func.sdc $(A1_COPY)/constraints/rcm_top_ports.tcl \
		$(SYNTH_TOOL_FILES) --text "rcm_slice $(SYNTH_KEEP_WHOLE_rcm_top_a0)"
build/rcm_top_a1/synth/rcm_top.v: build/rcm_top_a1/stamps/synth.hash
	mkdir -p build/rcm_top_a1/synth
	@echo "synthesis of rcm_top_a1"
	@$(call synthesize,rcm_top,$(RTL_rcm_top_a1),$(A1_COPY)/constraints/rcm_top_func.sdc,rcm_slice,$@,build/rcm_top_a1/synth,$(SYNTH_KEEP_WHOLE_rcm_top_a0))
	grep -E "cells|area|slack" build/rcm_top_a1/synth/results.txt || true

A0_TOP_RESULTS := $(CURDIR)/build/rcm_top_a0/flow/results/asap7/rcm_top_a0/base
A1_WORK := $(CURDIR)/build/rcm_top_a1/flow
A1_RESULTS := $(A1_WORK)/results/asap7/rcm_top_a1/base
FLOW_A1 = $(MAKE) --no-print-directory -f $(FLOW_MAKE) \
	DESIGN_CONFIG=$(CURDIR)/flow/rcm_top_a1/config.mk WORK_HOME=$(A1_WORK) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(ROUTER_EXE) DONT_USE_CELLS="$(FLOW_DONT_USE)"
A1_ECO_SCRIPT := flow/scripts/a1/top_eco.tcl

# The ECO is redone when A0's routed top, the script or A1's flow constraints change
build/rcm_top_a1/stamps/eco.hash: FORCE $(A0_TOP_RESULTS)/6_final.odb $(A1_COPY)/applied
	@mkdir -p build/rcm_top_a1/stamps
	@$(STAMP) $@ $(A0_TOP_RESULTS)/6_final.odb $(A1_ECO_SCRIPT) $(A1_COPY)/constraints/rcm_top_flow.sdc \
		$(A1_COPY)/constraints/rcm_top_ports.tcl

$(A1_RESULTS)/5_route.odb: build/rcm_top_a1/stamps/eco.hash
	rm -rf $(A1_WORK)
	mkdir -p $(A1_RESULTS) build/rcm_top_a1/reports
	ECO_REPORT=build/rcm_top_a1/reports/eco.txt \
	$(call router_script,$(A1_ECO_SCRIPT),$(A0_TOP_RESULTS)/6_final.odb,$@) > build/rcm_top_a1/reports/eco.log 2>&1 \
		|| { tail -20 build/rcm_top_a1/reports/eco.log; false; }
	cp $(A1_COPY)/constraints/rcm_top_flow.sdc $(A1_RESULTS)/5_route.sdc
	grep -E "^(spares used|nets routed again)" build/rcm_top_a1/reports/eco.txt

$(A1_RESULTS)/6_final.odb: $(A1_RESULTS)/5_route.odb
	$(FLOW_A1) do-finish
	$(FLOW_A1) do-gds

.PHONY: eco-rcm_top_a1 final-rcm_top_a1
eco-rcm_top_a1: $(A1_RESULTS)/5_route.odb
final-rcm_top_a1: build/rcm_top_a1/out/rcm_top.def build/rcm_top_a1/out/rcm_top.spef build/rcm_top_a1/synth/rcm_top.v

build/rcm_top_a1/out/rcm_top.def: $(A1_RESULTS)/6_final.odb
	mkdir -p build/rcm_top_a1/out
	$(call router_script,flow/scripts/write_def.tcl,$<,$@)
	cp $(A1_RESULTS)/6_final.gds build/rcm_top_a1/out/rcm_top.gds
	cp $(A1_RESULTS)/6_final.v build/rcm_top_a1/out/rcm_top.v
build/rcm_top_a1/out/rcm_top.gds build/rcm_top_a1/out/rcm_top.v: build/rcm_top_a1/out/rcm_top.def ;
build/rcm_top_a1/out/rcm_top.spef: $(A1_RESULTS)/6_final.odb
	mkdir -p build/rcm_top_a1/out
	cp $(A1_RESULTS)/6_final.spef $@

# A1's reset paths in each mode where scan_mode is 0, at SS and FF, each in a session of its own;
# a group with no path fails the report
A1_TIMING_MODES := func func_off mbist
A1_TIMING := $(foreach mode,$(A1_TIMING_MODES),$(foreach corner,slow fast,build/rcm_top_a1/reports/reset_timing_$(mode)_$(corner).txt))
.PHONY: reset-timing-a1
reset-timing-a1: $(A1_TIMING)
	grep -h -E "^(mode|group|reset timing|async pin)" $(A1_TIMING)

build/rcm_top_a1/reports/reset_timing_%.txt: build/rcm_top_a1/out/rcm_top.spef flow/scripts/a1/reset_timing.tcl \
		flow/scripts/reset_timing_session.tcl
	mkdir -p build/rcm_top_a1/reports
	mode=$$(echo $* | sed 's/_[a-z]*$$//'); corner=$$(echo $* | sed 's/.*_//'); \
	LIBERTY="$(LIBERTY_$(subst .,,$(suffix $(subst _,.,$*)))) $(MACRO_LIBERTY_$(subst .,,$(suffix $(subst _,.,$*)))_rcm_top_a0)" \
	MODE_NAME=$$mode CORNER=$$corner MODE_SDC=$(A1_COPY)/constraints/rcm_top_$$mode.sdc LAYOUT_SPEF=build/rcm_top_a1/out/rcm_top.spef \
	$(call router_script,flow/scripts/a1/reset_timing.tcl,$(A1_RESULTS)/6_final.odb,$@) > $@.log 2>&1 \
		|| { grep -E "^(mode|group|reset timing|Error)" $@.log; tail -5 $@.log; false; }
	grep -v -E "^(read |\[WARNING STA-11)" $@.log > $@
	rm $@.log

# Pictures of release 1.3 for the run records, drawn from the DEFs by scripts/spares_picture.py:
# A0's slice and top with the spare groups marked (the slice with each group's 25 um reach), and A1's
# top with the spares that its ECO connected and the nets that it routed again; committed under
# runs/img
A_IMAGE_BUILD := build/img
SPARES_PICTURE = python3 scripts/spares_picture.py $(addprefix --lef ,$(CELL_LEF))
.PHONY: images-a
images-a: runs/img/slice_a0_spares.png runs/img/top_a0_spares.png runs/img/top_a1_eco.png

runs/img/slice_a0_spares.png: build/rcm_slice_a0/out/rcm_slice.def scripts/spares_picture.py
	$(SPARES_PICTURE) --lef $(ASAP7_LEF)/fakeram7_64x256.lef --lef $(ASAP7_LEF)/fakeram_256x128.lef --def $< \
		--resolution 0.2 --rings --out $@
runs/img/top_a0_spares.png: build/rcm_top_a0/out/rcm_top.def scripts/spares_picture.py
	$(SPARES_PICTURE) --lef $(A0_SLICE_OUT)/rcm_slice.lef --def $< --resolution 0.5 --out $@
runs/img/top_a1_eco.png: build/rcm_top_a1/out/rcm_top.def scripts/spares_picture.py
	mkdir -p $(A_IMAGE_BUILD)
	sed -n 's/^rerouted //p' build/rcm_top_a1/reports/eco.txt > $(A_IMAGE_BUILD)/top_a1_eco_nets.txt
	sed -n 's/^spare \(spare_[0-9]*_[a-z0-9]*\) .*/\1/p' build/rcm_top_a1/reports/eco.txt > $(A_IMAGE_BUILD)/top_a1_eco_cells.txt
	$(SPARES_PICTURE) --lef $(A0_SLICE_OUT)/rcm_slice.lef --def $< --resolution 0.5 \
		--cells $(A_IMAGE_BUILD)/top_a1_eco_cells.txt --nets $(A_IMAGE_BUILD)/top_a1_eco_nets.txt --out $@

# GDS of A0's and A1's tops compared: the front-end layers and M1 must be identical, the via and
# metal layers that differ are listed (scripts/gds_xor.py); its cases must fail where a cell moved
# or was swapped, and pass where only M2 and V1 changed
.PHONY: xor-a1 xor-cases
xor-a1: build/rcm_top_a1/reports/gds_xor.txt
	cat $<
build/rcm_top_a1/reports/gds_xor.txt: build/rcm_top_a0/out/rcm_top.gds build/rcm_top_a1/out/rcm_top.gds scripts/gds_xor.py
	mkdir -p build/rcm_top_a1/reports
	$(PYTHON_EXE) scripts/gds_xor.py --before build/rcm_top_a0/out/rcm_top.gds --after build/rcm_top_a1/out/rcm_top.gds \
		--threads 4 --report $@.part > $@.log 2>&1 || { tail -20 $@.log; false; }
	mv $@.part $@
xor-cases:
	python3 -m pytest -q tests/test_gds_xor.py
