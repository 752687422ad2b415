# Release 1.2: the 1.4 GHz speed grade. Each level of the grade builds the same design as its
# 1.2 GHz level, from release 1.1's RTL (the reset isolation patch applied to a copy), into a
# folder of its own, with the floorplan, pins, macros and placement scripts of the 1.2 GHz grade
# and its own constraints in constraints/1400.
GRADE_LEVELS := rcm_slice_1400 rcm_top_1400


DESIGN_rcm_slice_1400 := rcm_slice
DESIGN_rcm_top_1400 := rcm_top
FLOW_DIRS_rcm_slice_1400 := flow/rcm_slice flow/rcm_slice_1400
FLOW_DIRS_rcm_top_1400 := flow/rcm_top flow/rcm_top_1400
HOOK_DIRS_rcm_slice_1400 := flow/scripts flow/scripts/1400
HOOK_DIRS_rcm_top_1400 := flow/scripts flow/scripts/1400

# Release 1.1's RTL: the patched copy of flow/eco.mk
GRADE_RTL_COPY := build/eco/reset_isolation
RTL_rcm_slice_1400 = $(patsubst %,$(GRADE_RTL_COPY)/%,$(RTL_SLICE))
RTL_rcm_top_1400 = $(patsubst %,$(GRADE_RTL_COPY)/%,$(RTL_TOP))
SYNTH_NEEDS_rcm_slice_1400 := $(GRADE_RTL_COPY)/applied
SYNTH_NEEDS_rcm_top_1400 := $(GRADE_RTL_COPY)/applied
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
