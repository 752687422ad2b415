# The BIST select value that each mode's case analysis fixes in the slice, on each delivered slice's
# final netlist (scripts/check_case_analysis.py): func and the views must give select 0, mbist 1
CASE_ANALYSIS = python3 scripts/check_case_analysis.py $(addprefix --liberty ,$(LIBERTY_slow))
case_analysis_modes = $(foreach mode,func views mbist,$(mode)=$(1)/rcm_slice_$(mode).sdc)

.PHONY: check-case-analysis check-case-analysis-b0 check-case-analysis-1400 check-case-analysis-cases
check-case-analysis: check-case-analysis-b0 check-case-analysis-1400

check-case-analysis-b0: build/rcm_slice_b0/out/rcm_slice.v $(B0_COPY)/applied
	$(CASE_ANALYSIS) --netlist $< --rtl $(B0_COPY)/rtl/slice/rcm_slice.sv $(call case_analysis_modes,$(B0_COPY)/constraints)

check-case-analysis-1400: build/rcm_slice_1400/out/rcm_slice.v $(GRADE_COPY)/applied
	$(CASE_ANALYSIS) --netlist $< --rtl $(GRADE_COPY)/rtl/slice/rcm_slice.sv $(call case_analysis_modes,constraints/1400)

# The released 1.2 GHz files, whose values are inverted, must fail, with the cases of the check's tests
check-case-analysis-cases: build/rcm_slice_b0/out/rcm_slice.v
	! $(CASE_ANALYSIS) --netlist $< $(call case_analysis_modes,constraints)
	python3 -m pytest -q tests/test_check_case_analysis.py
