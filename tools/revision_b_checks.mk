# Equivalence of release 1.4's final netlists with revision B0's RTL, by the rules of tools/equiv.mk
# and tools/revision_checks.mk

# Each B0 level takes the settings of its release 1.1 level, with B0's patched copy of the RTL
# (RTL_ of flow/revision_b.mk)
REVISION_B_EQUIV_OUT := build/revision_b_checks
$(eval $(call equiv_revision_settings,rcm_slice_b0,rcm_slice,$(B0_COPY),$(B0_SLICE_OUT)/rcm_slice.v))
$(eval $(call equiv_revision_settings,rcm_top_b0,rcm_top,$(B0_COPY),$(B0_TOP_OUT)/rcm_top.v))
EQUIV_WORK_rcm_slice_b0 := $(REVISION_B_EQUIV_OUT)/equiv_rcm_slice_b0
EQUIV_WORK_rcm_top_b0 := $(REVISION_B_EQUIV_OUT)/equiv_rcm_top_b0

# Bad cases of the top, in the top's folder. A1's RTL against B0's netlist differs in the ID's
# revision bits (0xA1 against 0xB0) and in eco/event_order. Release 1.0's netlist against B0's RTL
# lacks the revision field, the clamps' reset and the asynchronous core reset.
$(eval $(call equiv_revision_settings,rcm_top_b0_before,rcm_top,$(A1_COPY),$(B0_TOP_OUT)/rcm_top.v))
EQUIV_WORK_rcm_top_b0_before := $(EQUIV_WORK_rcm_top_b0)
RTL_rcm_top_b0_before = $(RTL_rcm_top_a1)
BLACKBOXES_rcm_top_b0_before := rcm_slice
EQUIV_BAD_POINT_rcm_top_b0 := .+
EQUIV_RELEASE_10_NETLIST := build/rcm_top/out/rcm_top.v

# The slice's bad case is release 1.1's: one output driven through an added inverter
EQUIV_BAD_OUTPUT_rcm_slice_b0 := $(EQUIV_BAD_OUTPUT_rcm_slice)

# Each stored bit that the netlist holds beyond the RTL must be a spare flop (equiv_spares of
# tools/revision_checks.mk); B0 synthesizes its core reset, so it connects no spare
.PHONY: equiv-rcm_slice_b0 equiv-rcm_top_b0 equiv-bad-rcm_slice_b0 equiv-bad-rcm_top_b0 \
	equiv-bad-rcm_top_b0-release10 equiv-spares-case-b0
equiv-rcm_slice_b0 equiv-rcm_top_b0: equiv-%: $(B0_COPY)/applied
	@$(call equivalence,$*,equiv,0,)
	@$(call equiv_spares,$(call equiv_report,$*),$(EQUIV_NETLIST_$*))

equiv-bad-rcm_slice_b0: $(B0_COPY)/applied
	@$(call equivalence,rcm_slice_b0,equiv_bad,1,--invert-output $(EQUIV_BAD_OUTPUT_rcm_slice_b0))

equiv-bad-rcm_top_b0: $(A1_COPY)/applied $(B0_COPY)/applied
	@$(call equivalence,rcm_top_b0_before,equiv_bad,1,)
	@$(call equiv_difference,rcm_top_b0_before,$(EQUIV_BAD_POINT_rcm_top_b0))

equiv-bad-rcm_top_b0-release10: $(B0_COPY)/applied
	@$(call equivalence,rcm_top_b0,equiv_bad_release10,1,,$(EQUIV_RELEASE_10_NETLIST))

# The count's bad case on B0's top proof: one spare flop renamed as logic
equiv-spares-case-b0:
	@test -f $(call equiv_report,rcm_top_b0) || { echo "FAIL no proof of rcm_top_b0 to read; run make equiv-rcm_top_b0"; false; }
	sed 's/ spare_0_dff (/ extra_dff (/' $(EQUIV_NETLIST_rcm_top_b0) > $(EQUIV_WORK_rcm_top_b0)/spares_case.v
	grep -q ' extra_dff (' $(EQUIV_WORK_rcm_top_b0)/spares_case.v || { echo "FAIL no spare_0_dff in $(EQUIV_NETLIST_rcm_top_b0)"; false; }
	output=$$($(call equiv_spares,$(call equiv_report,rcm_top_b0),$(EQUIV_WORK_rcm_top_b0)/spares_case.v) 2>&1); status=$$?; \
	echo "$$output"; test $$status -ne 0 \
	&& echo "$$output" | grep -qx "FAIL the stored bits beyond the RTL are not the netlist spare flops" \
	&& echo "equiv-spares-case-b0: the register that is neither the RTL's nor a spare is found"
