# Equivalence of release 1.3's final netlists with each revision's RTL, by the rule of tools/equiv.mk

# Each revision level takes the settings of its release 1.1 level, with the patched copy of the RTL
# that the revision is built from (RTL_ of flow/revision_a.mk)
# $(call equiv_revision_settings,LEVEL,DESIGN,RTL COPY,NETLIST)
define equiv_revision_settings
EQUIV_TOP_$(1) := $(2)
EQUIV_WORK_$(1) := build/revision_checks/equiv_$(1)
EQUIV_NETLIST_$(1) := $(4)
EQUIV_CONSTANTS_$(1) = $$(EQUIV_CONSTANTS_$(2))
EQUIV_CLOCKS_$(1) = $$(EQUIV_CLOCKS_$(2))
EQUIV_CONTROL_RULE_$(1) = $$(EQUIV_CONTROL_RULE_$(2))
EQUIV_GOLDEN_X_$(1) = $$(EQUIV_GOLDEN_X_$(2))
EQUIV_ALLOWED_X_$(1) = $$(patsubst rtl/%,$(3)/rtl/%,$$(EQUIV_ALLOWED_X_$(2)))
EQUIV_WALL_$(1) = $$(EQUIV_WALL_$(2))
endef
$(eval $(call equiv_revision_settings,rcm_slice_a0,rcm_slice,$(A0_COPY),build/rcm_slice_a0/out/rcm_slice.v))
$(eval $(call equiv_revision_settings,rcm_top_a0,rcm_top,$(A0_COPY),build/rcm_top_a0/out/rcm_top.v))
$(eval $(call equiv_revision_settings,rcm_top_a1,rcm_top,$(A1_COPY),build/rcm_top_a1/out/rcm_top.v))
BLACKBOXES_rcm_top_a1 := rcm_slice

# Bad cases: each revision's netlist against the RTL of the revision before it, in the level's
# folder. A0's against release 1.1's RTL, whose ID reads 0x52434D01; A1's against A0's RTL, whose
# reset asserts only on clk edges and whose ID reads 0x52434DA0.
$(eval $(call equiv_revision_settings,rcm_top_a0_before,rcm_top,$(EQUIV_ECO_COPY),build/rcm_top_a0/out/rcm_top.v))
$(eval $(call equiv_revision_settings,rcm_top_a1_before,rcm_top,$(A0_COPY),build/rcm_top_a1/out/rcm_top.v))
EQUIV_WORK_rcm_top_a0_before := $(EQUIV_WORK_rcm_top_a0)
EQUIV_WORK_rcm_top_a1_before := $(EQUIV_WORK_rcm_top_a1)
RTL_rcm_top_a0_before = $(RTL_rcm_top_eco)
RTL_rcm_top_a1_before = $(RTL_rcm_top_a0)
BLACKBOXES_rcm_top_a0_before := rcm_slice
BLACKBOXES_rcm_top_a1_before := rcm_slice

# A1's ECO copies its reset register into spare flops beside the port handshakes. The copies may
# power up unequal, a state that A1's RTL lacks, so without a reset the proof finds no relation
# between the registers and ends with no answer. A1's proof and its bad case therefore start from one
# clk tick with rst_n low, the least reset that the proof takes. tools/equiv_job.py writes no reset,
# so these lines are added to the job in its working folder before the proof runs.
EQUIV_RESET_rcm_top_a1 := 'reset: {rst_n: 0}' 'reset_cycles: 1'
equiv-rcm_top_a1 equiv-bad-rcm_top_a1: EQUIV_EXE = printf '%s\n' $(EQUIV_RESET_rcm_top_a1) >> job.yaml && eqcheck

# Where each bad case must differ. Release 1.1's RTL differs from A0's only in the ID's revision
# bits 0, 5 and 7 (0x01 against 0xA0), so its difference must be on an AXI read data bit 0 to 7.
# A0's RTL differs from A1's in the reset, which reaches most outputs, and in bit 0.
EQUIV_BAD_POINT_rcm_top_a0 := n_axi_rdata\[[0-7]\]
EQUIV_BAD_POINT_rcm_top_a1 := .+

# The first difference that the proof found, which must be at a port matching a pattern
# $(call equiv_difference,LEVEL,PATTERN)
equiv_difference = python3 -c "import json, re, sys; \
	report = json.load(open(sys.argv[1])); found = report['comparison']['differences']; \
	first = found[0] if found else {}; \
	print(f'first difference at {first.get(\"golden\")} of the RTL and {first.get(\"candidate\")} of the netlist after {first.get(\"frames\")} frames'); \
	sys.exit(None if found and re.fullmatch(sys.argv[2], first['golden']) else 'FAIL no difference at a port matching ' + sys.argv[2])" \
	$(call equiv_work,$(1))/equiv_bad/report.json '$(2)'

# The slice's bad case is release 1.1's: one output driven through an added inverter
EQUIV_BAD_OUTPUT_rcm_slice_a0 := $(EQUIV_BAD_OUTPUT_rcm_slice)

# Spare cells need no setting of the proof, and none is given. An unused spare has tied inputs and
# open outputs, so it lies in no compared cone; the spares that A1 connects are compared as the logic
# of A1's RTL. The proof drops no cell, so the stored bits that the netlist holds beyond the RTL's
# must be spare flops, at least every unused one (those whose QN is open): any other register that
# the proof leaves unmatched fails.
# $(call equiv_spares,REPORT,NETLIST)
equiv_spares = python3 -c "import json, re, sys; \
	report = json.load(open(sys.argv[1])); counted = report['counted']; golden, netlist = counted['stores']; \
	text = open(sys.argv[2]).read(); \
	flops = re.findall(r'\n\s*DFF\w+\s+(spare_\d+_(?:dff|asr\d))\s*\(([^;]*)\);', text); \
	unused = sum(1 for name, pins in flops if '.QN(' not in pins); \
	print(f'stored bits: {golden} in the RTL, {netlist} in the netlist, which has {len(flops)} spare flops, {unused} of them unused'); \
	dropped = counted['instances_dropped'] != [0, 0] or counted['sinks_let_off'] != 0; \
	extra = not unused <= netlist - golden <= len(flops); \
	sys.exit('FAIL the proof dropped cells or let sinks off' if dropped else \
		'FAIL the stored bits beyond the RTL are not the netlist spare flops' if extra else None)" \
	$(1) $(2)
equiv_report = $(call equiv_work,$(1))/equiv/report.json

.PHONY: equiv-rcm_slice_a0 equiv-rcm_top_a0 equiv-rcm_top_a1 equiv-bad-rcm_slice_a0 equiv-bad-rcm_top_a0 \
	equiv-bad-rcm_top_a1 equiv-spares-case
equiv-rcm_slice_a0 equiv-rcm_top_a0: equiv-%: $(A0_COPY)/applied
	@$(call equivalence,$*,equiv,0,)
	@$(call equiv_spares,$(call equiv_report,$*),$(EQUIV_NETLIST_$*))

equiv-rcm_top_a1: $(A1_COPY)/applied
	@$(call equivalence,rcm_top_a1,equiv,0,)
	@$(call equiv_spares,$(call equiv_report,rcm_top_a1),$(EQUIV_NETLIST_rcm_top_a1))

equiv-bad-rcm_slice_a0: $(A0_COPY)/applied
	@$(call equivalence,rcm_slice_a0,equiv_bad,1,--invert-output $(EQUIV_BAD_OUTPUT_rcm_slice_a0))

equiv-bad-rcm_top_a0: $(EQUIV_ECO_COPY)/applied $(A0_COPY)/applied
	@$(call equivalence,rcm_top_a0_before,equiv_bad,1,)
	@$(call equiv_difference,rcm_top_a0_before,$(EQUIV_BAD_POINT_rcm_top_a0))

equiv-bad-rcm_top_a1: $(A0_COPY)/applied $(A1_COPY)/applied
	@$(call equivalence,rcm_top_a1_before,equiv_bad,1,)
	@$(call equiv_difference,rcm_top_a1_before,$(EQUIV_BAD_POINT_rcm_top_a1))

# The count's bad case: A0's top proof read with a copy of its netlist in which one spare flop is
# renamed as logic, so that one stored bit beyond the RTL is not a spare
equiv-spares-case:
	@test -f $(call equiv_report,rcm_top_a0) || { echo "FAIL no proof of rcm_top_a0 to read; run make equiv-rcm_top_a0"; false; }
	sed 's/ spare_0_dff (/ extra_dff (/' $(EQUIV_NETLIST_rcm_top_a0) > $(EQUIV_WORK_rcm_top_a0)/spares_case.v
	output=$$($(call equiv_spares,$(call equiv_report,rcm_top_a0),$(EQUIV_WORK_rcm_top_a0)/spares_case.v) 2>&1); status=$$?; \
	echo "$$output"; test $$status -ne 0 \
	&& echo "$$output" | grep -qx "FAIL the stored bits beyond the RTL are not the netlist spare flops" \
	&& echo "equiv-spares-case: the register that is neither the RTL's nor a spare is found"
