# Muntinlupa-RCM: RTL to GDS for the slice and the top
SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# Stage rules for both levels and the tool commands
-include flow/flow.mk
-include flow/measure.mk
-include flow/handoff.mk

.PHONY: all model bench sims test-model ci signoff signoff-slice signoff-top

all: final-rcm_top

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

# Whole sign-off of both levels from a clean build, slice first
signoff: signoff-slice signoff-top

signoff-slice: final-rcm_slice views-slice
	signoff run signoff/rcm_slice.toml

signoff-top: signoff-slice final-rcm_top
	signoff run signoff/rcm_top.toml
