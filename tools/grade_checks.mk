# Equivalence of the 1.4 GHz grade's final netlists with its RTL, by the rule of tools/equiv.mk

# Each grade level takes the settings of its 1.2 GHz level, with the patched copy of the RTL that the
# grade is built from (RTL_ and BLACKBOXES_ of flow/grade.mk)
# $(call equiv_grade_settings,LEVEL,DESIGN)
define equiv_grade_settings
EQUIV_TOP_$(1) := $(2)
EQUIV_WORK_$(1) := build/grade_checks/equiv_$(1)
EQUIV_NETLIST_$(1) := build/$(1)/out/$(2).v
EQUIV_CONSTANTS_$(1) = $$(EQUIV_CONSTANTS_$(2))
EQUIV_CLOCKS_$(1) = $$(EQUIV_CLOCKS_$(2))
EQUIV_CONTROL_RULE_$(1) = $$(EQUIV_CONTROL_RULE_$(2))
EQUIV_GOLDEN_X_$(1) = $$(EQUIV_GOLDEN_X_$(2))
EQUIV_ALLOWED_X_$(1) = $$(patsubst rtl/%,$$(GRADE_COPY)/rtl/%,$$(EQUIV_ALLOWED_X_$(2)))
EQUIV_WALL_$(1) = $$(EQUIV_WALL_$(2))
endef
$(eval $(call equiv_grade_settings,rcm_slice_1400,rcm_slice))
$(eval $(call equiv_grade_settings,rcm_top_1400,rcm_top))

# The bad case is release 1.0's top, whose clamps don't see rst_n
EQUIV_BAD_NETLIST_rcm_top_1400 := build/rcm_top/out/rcm_top.v

# The work folder must exist before the rule resolves its real path
.PHONY: equiv-rcm_slice_1400 equiv-rcm_top_1400 equiv-bad-rcm_top_1400
equiv-rcm_slice_1400 equiv-rcm_top_1400: equiv-%: $(GRADE_COPY)/applied
	@mkdir -p $(call equiv_work,$*)
	@$(call equivalence,$*,equiv,0,)

equiv-bad-rcm_top_1400: $(GRADE_COPY)/applied
	@mkdir -p $(call equiv_work,rcm_top_1400)
	@$(call equivalence,rcm_top_1400,equiv_bad,1,,$(EQUIV_BAD_NETLIST_rcm_top_1400))

# Where release 1.0 is not built (CI), the bad case of each grade level is its own netlist with one
# output driven through an added inverter
.PHONY: equiv-inverted-rcm_slice_1400 equiv-inverted-rcm_top_1400
equiv-inverted-rcm_slice_1400 equiv-inverted-rcm_top_1400: equiv-inverted-%: $(GRADE_COPY)/applied
	@mkdir -p $(call equiv_work,$*)
	@$(call equivalence,$*,equiv_inverted,1,--invert-output $(EQUIV_BAD_OUTPUT_$(subst _1400,,$*)))
