# The 1.4 GHz speed grade (release 1.4). Each level of the grade builds the same design as its
# 1.2 GHz level, from release 1.1's RTL with the patches of eco/reset_isolation and
# eco/event_order applied to a copy, into a folder of its own, with the floorplan, pins, macros and
# placement scripts of the 1.2 GHz grade and its own constraints in constraints/1400.
GRADE_LEVELS := rcm_slice_1400 rcm_top_1400


DESIGN_rcm_slice_1400 := rcm_slice
DESIGN_rcm_top_1400 := rcm_top
FLOW_DIRS_rcm_slice_1400 := flow/rcm_slice flow/rcm_slice_1400
FLOW_DIRS_rcm_top_1400 := flow/rcm_top flow/rcm_top_1400
HOOK_DIRS_rcm_slice_1400 := flow/scripts flow/scripts/1400
HOOK_DIRS_rcm_top_1400 := flow/scripts flow/scripts/1400

# Release 1.1's patched copy of flow/eco.mk, whose constraints and power intent the grade reads, and
# the grade's own copy with eco/event_order too (flow/revision_b.mk), whose RTL it builds
GRADE_RTL_COPY := build/eco/reset_isolation
GRADE_COPY := build/eco/event_order
RTL_rcm_slice_1400 = $(patsubst %,$(GRADE_COPY)/%,$(RTL_SLICE))
RTL_rcm_top_1400 = $(patsubst %,$(GRADE_COPY)/%,$(RTL_TOP))
SYNTH_NEEDS_rcm_slice_1400 := $(GRADE_COPY)/applied
SYNTH_NEEDS_rcm_top_1400 := $(GRADE_COPY)/applied $(GRADE_RTL_COPY)/applied
BLACKBOXES_rcm_slice_1400 :=
BLACKBOXES_rcm_top_1400 := rcm_slice

# Constraints of the grade by mode; they source the pieces shared with the 1.2 GHz grade (the top's
# from release 1.1's patched copy)
GRADE_SDC := constraints/1400
SYNTH_SDC_rcm_slice_1400 := $(GRADE_SDC)/rcm_slice_flow.sdc
SYNTH_SDC_rcm_top_1400 := $(GRADE_SDC)/rcm_top_func.sdc
FLOW_SDC_rcm_slice_1400 := $(GRADE_SDC)/rcm_slice_flow.sdc
FLOW_SDC_rcm_top_1400 := $(GRADE_SDC)/rcm_top_flow.sdc
SDC_FILES_rcm_slice_1400 := $(GRADE_SDC)/rcm_slice_flow.sdc $(addprefix constraints/rcm_slice_,clock.sdc ports.sdc)
SDC_FILES_rcm_top_1400 = $(wildcard $(GRADE_SDC)/rcm_top_*.sdc) \
	$(addprefix $(GRADE_RTL_COPY)/constraints/rcm_top_,clocks.tcl variation.tcl ports.tcl)

# The grade's top places the grade's slice
GRADE_SLICE_OUT := build/rcm_slice_1400/out
MACRO_LIBERTY_slow_rcm_top_1400 := $(GRADE_SLICE_OUT)/rcm_slice_slow.lib
MACRO_LIBERTY_typical_rcm_top_1400 := $(GRADE_SLICE_OUT)/rcm_slice_typical.lib
MACRO_LIBERTY_fast_rcm_top_1400 := $(GRADE_SLICE_OUT)/rcm_slice_fast.lib
BLOCK_VIEWS_rcm_slice_1400 :=
BLOCK_VIEWS_rcm_top_1400 := $(addprefix $(GRADE_SLICE_OUT)/rcm_slice,.lef _slow.lib _typical.lib _fast.lib .gds)

VIEW_SDC_rcm_slice_1400 := $(GRADE_SDC)/rcm_slice_views.sdc
VIEW_SDC_rcm_top_1400 := $(GRADE_SDC)/rcm_top_func.sdc

# The router's own settings of the grade's levels
include tools/router_grade.mk

# The grade's top ends with an ECO on its final database (flow/scripts/1400/top_final_eco.tcl):
# threshold swaps alone, on the paths under 25 ps of setup slack at SS in the functional mode, on cells
# whose hold slack at FF stays 10 ps or more. The final DEF and netlist are written again and the GDS
# merged again from them. The finish is redone when the script or these settings change.
FINAL_ECO_SETUP_MARGIN := 25
FINAL_ECO_HOLD_KEEP := 10
GRADE_TOP_RESULTS := $(CURDIR)/build/rcm_top_1400/flow/results/asap7/rcm_top_1400/base
FINISH_ECO_rcm_top_1400 = cp $(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_TOP_RESULTS)/6_final_before_eco.odb && \
	mkdir -p build/rcm_top_1400/reports && \
	LIBERTY_SLOW="$(LIBERTY_slow) $(MACRO_LIBERTY_slow_rcm_top_1400)" \
	LIBERTY_FAST="$(LIBERTY_fast) $(MACRO_LIBERTY_fast_rcm_top_1400)" ECO_SDC=$(GRADE_SDC)/rcm_top_func.sdc \
	ECO_SPEF=$(GRADE_TOP_RESULTS)/6_final.spef ECO_RESULTS=$(GRADE_TOP_RESULTS) \
	FINAL_ECO_SETUP_MARGIN=$(FINAL_ECO_SETUP_MARGIN) FINAL_ECO_HOLD_KEEP=$(FINAL_ECO_HOLD_KEEP) \
	$(call router_script,flow/scripts/1400/top_final_eco.tcl,$(GRADE_TOP_RESULTS)/6_final_before_eco.odb,$(GRADE_TOP_RESULTS)/6_final.odb) \
		> build/rcm_top_1400/reports/final_eco.log 2>&1 || { tail -20 build/rcm_top_1400/reports/final_eco.log; false; }; \
	grep '^final eco: [^ ]* *[0-9]*\|^final eco: \(before\|after\|setup\)' build/rcm_top_1400/reports/final_eco.log; \
	$(FLOW_rcm_top_1400) do-gds

build/rcm_top_1400/stamps/finish.hash: FORCE
	@$(STAMP) $@ flow/scripts/1400/top_final_eco.tcl --text "$(FINAL_ECO_SETUP_MARGIN) $(FINAL_ECO_HOLD_KEEP)"
$(GRADE_TOP_RESULTS)/6_final.odb: build/rcm_top_1400/stamps/finish.hash
