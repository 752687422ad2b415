# Power intent against the final top: every name it uses, the clamp on every slice output, and the
# clamps and their enable on the always-on supply

UPF_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef) build/rcm_slice/out/rcm_slice.lef
check_upf = python3 scripts/check_upf.py --upf $(1) --netlist $(2) --def $(3) $(addprefix --lef ,$(4))

.PHONY: check-upf check-upf-cases

check-upf: build/rcm_top/out/rcm_top.v build/rcm_top/out/rcm_top.def
	$(call check_upf,upf/rcm_top.upf,build/rcm_top/out/rcm_top.v,build/rcm_top/out/rcm_top.def,$(UPF_LEF))

# Two slices with their clamps must pass, and the same netlist with one slice output read around
# its clamp must fail on that output alone
check-upf-cases:
	$(call check_upf,tests/cases/upf_two_slices.upf,tests/cases/upf_two_slices.v,tests/cases/upf_two_slices.def,tests/cases/upf_cells.lef)
	output=$$($(call check_upf,tests/cases/upf_two_slices.upf,tests/cases/upf_bypass.v,tests/cases/upf_two_slices.def,tests/cases/upf_cells.lef)); \
	status=$$?; echo "$$output"; test $$status -eq 1 \
	&& echo "$$output" | grep -qx "     u_slice0/out_b reaches _20_/A (XOR2x1_ASAP7_75t_R)" \
	&& test "$$(echo "$$output" | grep -c '^FAIL')" -eq 2 \
	&& echo "check-upf-cases: the bypass is found, and nothing else"

# The reset isolation ECO's top against the patched power intent, whose enable now holds rst_n
ECO_TOP_OUT ?= build/rcm_top_eco/out
ECO_UPF := build/eco/reset_isolation/upf/rcm_top.upf

.PHONY: check-upf-eco
check-upf-eco: build/eco/reset_isolation/applied $(ECO_TOP_OUT)/rcm_top.v $(ECO_TOP_OUT)/rcm_top.def
	$(call check_upf,$(ECO_UPF),$(ECO_TOP_OUT)/rcm_top.v,$(ECO_TOP_OUT)/rcm_top.def,$(UPF_LEF))
