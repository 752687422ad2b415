# Release 1.1: the reset isolation ECO on the routed 1.0 top. Release 1.0's RTL, bench,
# constraints and power intent stay as they are; the ECO's changes to them are patches, applied
# here to copies in the build folder.

ECO := reset_isolation
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPY := build/eco/$(ECO)
ECO_SOURCES := rtl tb upf constraints

.PHONY: eco-copy
eco-copy: build/eco/$(ECO)/applied

# Copies of the frozen sources with every patch applied, redone when a source or patch changes
build/eco/$(ECO).hash: FORCE
	@mkdir -p build/eco
	@$(STAMP) $@ $(shell find $(ECO_SOURCES) -path constraints/1400 -prune -o -path constraints/revision_a -prune -o -type f -print | sort) $(ECO_PATCHES)
build/eco/$(ECO)/applied: build/eco/$(ECO).hash
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r $(ECO_SOURCES) $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_COPY) < $$patch || exit 1; done
	touch $@

# The ECO starts from release 1.0's layouts and netlists, which make must rebuild byte for byte.
# The checksums are those of the release run of 1.0. The case with one changed checksum must fail.
ECO_START := eco/$(ECO)/start.sha256
.PHONY: check-eco-start check-eco-start-case
check-eco-start: build/rcm_slice/out/rcm_slice.def build/rcm_top/out/rcm_top.def
	sha256sum --check --strict $(ECO_START)
check-eco-start-case: build/rcm_slice/out/rcm_slice.def build/rcm_top/out/rcm_top.def
	output=$$(sha256sum --check --strict tests/cases/eco_start_changed.sha256 2>&1); status=$$?; \
	echo "$$output"; test $$status -ne 0 && test "$$(echo "$$output" | grep -c 'FAILED$$')" -eq 1 \
	&& echo "$$output" | grep -qx 'build/rcm_top/out/rcm_top.def: FAILED' \
	&& echo "check-eco-start-case: the changed checksum is found, and nothing else"

# Synthesis of the patched RTL, which sign-off's equivalence compares with the ECO's netlist
ECO_RTL = $(patsubst %,$(ECO_COPY)/%,$(RTL_TOP))
ECO_CONSTRAINTS := $(ECO_COPY)/constraints

build/rcm_top_eco/synth/rcm_top.v: build/eco/$(ECO)/applied $(SYNTH_TOOL_FILES)
	mkdir -p build/rcm_top_eco/synth
	@echo "synthesis of the patched rcm_top"
	@$(call synthesize,rcm_top,$(ECO_RTL),$(ECO_CONSTRAINTS)/rcm_top_func.sdc,rcm_slice,$@,build/rcm_top_eco/synth)
	grep -E "cells|area|slack" build/rcm_top_eco/synth/results.txt || true

# The ECO stage on the routed 1.0 top, saved as the routed database of a flow of its own, whose
# final stage then extracts, writes the netlist and merges the GDS as for 1.0
ECO_WORK := $(CURDIR)/build/rcm_top_eco/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/rcm_top/base
FLOW_ECO = $(MAKE) --no-print-directory -f $(FLOW_MAKE) \
	DESIGN_CONFIG=$(CURDIR)/flow/rcm_top/config.mk WORK_HOME=$(ECO_WORK) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(ROUTER_EXE) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ECO_SCRIPT := flow/scripts/eco_reset_isolation.tcl

# The layout depends on the constraints, not on the bench or power intent patches
build/rcm_top_eco/stamps/eco.hash: FORCE build/eco/$(ECO)/applied $(RESULTS_rcm_top)/6_final.odb
	@mkdir -p build/rcm_top_eco/stamps
	@$(STAMP) $@ $(RESULTS_rcm_top)/6_final.odb $(ECO_SCRIPT) eco/$(ECO)/rtl.patch eco/$(ECO)/constraints.patch \
		$(SDC_FILES_rcm_top) $(BLOCK_VIEWS_rcm_top)

$(ECO_RESULTS)/5_route.odb: build/rcm_top_eco/stamps/eco.hash
	sha256sum --check --strict --quiet $(ECO_START)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) build/rcm_top_eco/reports
	LIBERTY_SLOW="$(LIBERTY_slow) $(MACRO_LIBERTY_slow_rcm_top)" LIBERTY_FAST="$(LIBERTY_fast) $(MACRO_LIBERTY_fast_rcm_top)" \
	ECO_SDC=$(ECO_CONSTRAINTS)/rcm_top_flow.sdc ECO_REPORT=build/rcm_top_eco/reports/eco.txt \
	ECO_REMOVED=build/rcm_top_eco/reports/removed_cells.txt \
	$(call router_script,$(ECO_SCRIPT),$(RESULTS_rcm_top)/6_final.odb,$@) > build/rcm_top_eco/reports/eco.log 2>&1 \
		|| { tail -20 build/rcm_top_eco/reports/eco.log; false; }
	cat build/rcm_top_eco/reports/eco.txt

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(FLOW_ECO) do-finish
	$(FLOW_ECO) do-gds

.PHONY: eco-rcm_top final-rcm_top_eco
eco-rcm_top: $(ECO_RESULTS)/5_route.odb
final-rcm_top_eco: build/rcm_top_eco/out/rcm_top.def build/rcm_top_eco/out/rcm_top.spef build/rcm_top_eco/reports/6_final.txt \
	build/rcm_top_eco/synth/rcm_top.v

build/rcm_top_eco/out/rcm_top.def: $(ECO_RESULTS)/6_final.odb
	mkdir -p build/rcm_top_eco/out
	$(call router_script,flow/scripts/write_def.tcl,$<,$@)
	cp $(ECO_RESULTS)/6_final.gds build/rcm_top_eco/out/rcm_top.gds
	cp $(ECO_RESULTS)/6_final.v build/rcm_top_eco/out/rcm_top.v
build/rcm_top_eco/out/rcm_top.gds build/rcm_top_eco/out/rcm_top.v: build/rcm_top_eco/out/rcm_top.def ;
build/rcm_top_eco/out/rcm_top.spef: $(ECO_RESULTS)/6_final.odb
	mkdir -p build/rcm_top_eco/out
	cp $(ECO_RESULTS)/6_final.spef $@

# Paths from rst_n through the clamps at the slow corner, in each mode where scan_mode is 0
ECO_TIMING_MODES := func func_off mbist
ECO_TIMING := $(foreach mode,$(ECO_TIMING_MODES),build/rcm_top_eco/reports/timing_$(mode).txt)
.PHONY: eco-timing
eco-timing: $(ECO_TIMING)
	grep -h -E "^(mode|rst_n|iso_n)" $(ECO_TIMING)

build/rcm_top_eco/reports/timing_%.txt: build/rcm_top_eco/out/rcm_top.spef flow/scripts/eco_timing.tcl
	LIBERTY_SLOW="$(LIBERTY_slow) $(MACRO_LIBERTY_slow_rcm_top)" MODE_NAME=$* \
	MODE_SDC=$(ECO_CONSTRAINTS)/rcm_top_$*.sdc LAYOUT_SPEF=build/rcm_top_eco/out/rcm_top.spef \
	$(call router_script,flow/scripts/eco_timing.tcl,$(ECO_RESULTS)/6_final.odb,$@) > $@.log 2>&1 \
		|| { tail -20 $@.log; false; }
	grep -v -E "^(read |\[WARNING STA-11)" $@.log > $@
	rm $@.log

# Views of the ECO top for hand-off, as for 1.0 but from the ECO's database and constraints
.PHONY: views-rcm_top_eco
views-rcm_top_eco: $(foreach corner,slow typical fast,build/rcm_top_eco/out/rcm_top_$(corner).lib) \
	build/rcm_top_eco/out/rcm_top.lef

build/rcm_top_eco/out/rcm_top_%.lib: $(ECO_RESULTS)/6_final.odb flow/scripts/views.tcl build/eco/$(ECO)/applied
	mkdir -p build/rcm_top_eco/out
	VIEW_DESIGN=rcm_top VIEW_SDC=$(ECO_CONSTRAINTS)/rcm_top_func.sdc VIEW_CORNER=$* \
	VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_TREE=1 VIEW_LIBERTY="$(LIBERTY_$*) $(MACRO_LIBERTY_$*_rcm_top)" \
	$(call router_script,flow/scripts/views.tcl,$<,$@) > build/rcm_top_eco/out/views_$*.log 2>&1 \
		|| { tail -20 build/rcm_top_eco/out/views_$*.log; false; }

build/rcm_top_eco/out/rcm_top.lef: build/rcm_top_eco/out/rcm_top_slow.lib

# Picture of the ECO's cells in the spine, for the run record, at 0.15 um a pixel
.PHONY: eco-image
eco-image: runs/img/eco_spine.png
runs/img/eco_spine.png: build/rcm_top_eco/out/rcm_top.def flow/scripts/eco_image.tcl
	mkdir -p build/img
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(FLOORPLAN_LEF_rcm_top)" IMAGE_DEF=$< IMAGE_AREA="0 144 360 176" \
		IMAGE_RESOLUTION=0.15 IMAGE_OUT=build/img/eco_spine.png openroad -gui -no_init -threads 1 \
		flow/scripts/eco_image.tcl > build/img/eco_spine.log 2>&1 || { tail -5 build/img/eco_spine.log; false; }
	test -s build/img/eco_spine.png
	cp build/img/eco_spine.png $@

# Slack, area and Vt mix of the ECO top at both corners, as for each stage of 1.0
build/rcm_top_eco/reports/6_final.txt: $(ECO_RESULTS)/6_final.odb flow/scripts/report_timing.tcl
	mkdir -p build/rcm_top_eco/reports
	LIBERTY_SLOW="$(LIBERTY_slow) $(MACRO_LIBERTY_slow_rcm_top)" LIBERTY_FAST="$(LIBERTY_fast) $(MACRO_LIBERTY_fast_rcm_top)" \
	LAYOUT_SDC=$(ECO_RESULTS)/6_final.sdc $(call router_script,flow/scripts/report_timing.tcl,$<,$@) > $@.log 2>&1 \
		|| { tail -20 $@.log; false; }
	mv $@.log $@
	grep -E "^(stage|setup_|hold_|cells|slvt_|Design area)" $@

# Slack, router violations and unrouted nets of the ECO, as CI holds each level's flow to them
.PHONY: check-flow-eco
check-flow-eco: build/rcm_top_eco/reports/6_final.txt
	python3 scripts/check_flow.py rcm_top_eco --route-log build/rcm_top_eco/reports/eco.log
