# Muntinlupa-RCM: RTL to GDS for the slice and the top
SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# Stage rules for both levels and the tool commands
-include flow/flow.mk
-include flow/measure.mk
-include flow/upf.mk
-include flow/case_analysis.mk
-include flow/handoff_sdc.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/grade_checks.mk
-include flow/handoff_grade.mk
# The simulations of release 1.3 name the slices-off folders that its hand-off reads, so they come first
-include flow/revision_sims.mk
-include flow/revision_checks.mk
-include flow/revision_b_sims.mk
-include flow/revision_b_checks.mk

.PHONY: all model bench sims test-model ci signoff signoff-slice signoff-top signoff-eco \
	signoff-slice-1400 signoff-top-1400 grade-1400 revision-a signoff-slice-a0 signoff-top-a0 signoff-top-a1 \
	signoff-slice-b0 signoff-top-b0

all: final-rcm_top revision-b0 grade-1400

# Release 1.3: revision A0 of both levels with their views, and A1's top (outside make all and make
# signoff since release 1.4)
revision-a: revision-a0 final-rcm_top_a1

# The 1.4 GHz grade's levels with their views
grade-1400: final-rcm_slice_1400 views-rcm_slice_1400 final-rcm_top_1400 views-rcm_top_1400

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Testbench on the RTL
bench:
	bash scripts/run_bench.sh

# Reference model tests
test-model:
	python3 -m pytest -q tests tools

# The project's own simulations: slices-off, four-state, BIST and scan shift
sims:
	bash tools/run_sims.sh all

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Threads of make signoff, pinned so that a run repeats exactly: the flow alone first (three builds
# of 4 side by side), then each grade's sign-off runs (6) with its own scripts (1) beside them, the
# two grades side by side, at most 14 of the machine's 15 together
SIGNOFF_THREADS := 6
TOP_SIGNOFF_THREADS := 6
FLOW_THREADS := 4
OWN_THREADS := 1

# RECORD=1 writes a whole run's figures to runs/signoff.csv. Sign-off takes --record only outside a
# release, which compares with the record, so only signoff-slice, signoff-top and signoff-eco take it.
RECORD ?= 0
signoff_record = $(if $(filter 1,$(RECORD)),--record)

# Whole sign-off of a clean checkout: release 1.4, the current release of both speed grades
# (revision B0 of the 1.2 GHz grade and the 1.4 GHz grade), each built from the committed files, with
# sign-off's release runs of its levels and every own script on the same build. Release 1.0's
# layouts are built beside them, since both keep its footprint. The summary is in
# build/signoff.summary. Releases 1.1 to 1.3 are signed off by make signoff at their own commits.
.PHONY: signoff-1.4
signoff signoff-1.4:
	@test "$(RECORD)" != 1 || { echo "signoff: a release run can't record; use make signoff-slice-b0 signoff-top-b0 RECORD=1"; false; }
	+SIGNOFF_THREADS=$(SIGNOFF_THREADS) TOP_SIGNOFF_THREADS=$(TOP_SIGNOFF_THREADS) FLOW_THREADS=$(FLOW_THREADS) \
		OWN_THREADS=$(OWN_THREADS) MAKE="$(MAKE)" bash scripts/release_steps.sh

# Release 1.4's hand-off views, after make signoff: B0's in build/handoff_b0 and the 1.4 GHz grade's
# in build/handoff_1400, each with MANIFEST.txt
.PHONY: handoff-1.4
handoff-1.4: handoff-b0 handoff-1400

# A whole run of one level, outside a release
signoff-slice: final-rcm_slice views-slice
	signoff run signoff/rcm_slice.toml -j $(SIGNOFF_THREADS) $(signoff_record)

signoff-top: signoff-slice final-rcm_top
	signoff run signoff/rcm_top.toml -j $(TOP_SIGNOFF_THREADS) $(signoff_record)

# Release 1.1's top: the reset isolation ECO on release 1.0's routed top
signoff-eco: signoff-slice final-rcm_top_eco
	signoff run signoff/rcm_top_reset_isolation.toml -j $(TOP_SIGNOFF_THREADS) $(signoff_record)

# Whole runs of the 1.4 GHz grade's levels, outside a release; the top's levels check reads the
# grade slice's own run
signoff-slice-1400: final-rcm_slice_1400 views-rcm_slice_1400
	signoff run signoff/rcm_slice_1400.toml -j $(SIGNOFF_THREADS) $(signoff_record)

signoff-top-1400: signoff-slice-1400 final-rcm_top_1400
	signoff run signoff/rcm_top_1400.toml -j $(TOP_SIGNOFF_THREADS) $(signoff_record)

# Whole runs of release 1.3's levels, outside a release: A0's slice, then A0's top and A1's top,
# whose levels checks read the slice's own run
signoff-slice-a0: final-rcm_slice_a0 views-rcm_slice_a0
	signoff run signoff/rcm_slice_a0.toml -j $(SIGNOFF_THREADS) $(signoff_record)

signoff-top-a0: signoff-slice-a0 final-rcm_top_a0
	signoff run signoff/rcm_top_a0.toml -j $(TOP_SIGNOFF_THREADS) $(signoff_record)

signoff-top-a1: signoff-slice-a0 final-rcm_top_a1
	signoff run signoff/rcm_top_a1.toml -j $(TOP_SIGNOFF_THREADS) $(signoff_record)

# Whole runs of release 1.4's revision B0, outside a release: B0's slice, then B0's top, whose levels
# check reads the slice's own run
signoff-slice-b0: final-rcm_slice_b0 views-rcm_slice_b0
	signoff run signoff/rcm_slice_b0.toml -j $(SIGNOFF_THREADS) $(signoff_record)

signoff-top-b0: signoff-slice-b0 final-rcm_top_b0
	signoff run signoff/rcm_top_b0.toml -j $(TOP_SIGNOFF_THREADS) $(signoff_record)
