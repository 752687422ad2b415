#!/usr/bin/env bash
# Checks of every landing: models and own scripts, sign-off of function and constraints, and the
# flow at full size through detailed routing and GDS at both levels, with the equivalence of the last netlist
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "-- $name passed ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "-- $name FAILED ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# Own scripts and the reference model
step model-tests python3 -m pytest -q tests

# Function at both levels, with mutants
step slice-function signoff run signoff/rcm_slice.toml --only lock,design,bench,mutants -j "$threads" \
  --out build/ci/rcm_slice_function
step top-function signoff run signoff/rcm_top.toml --only lock,design,bench,mutants -j "$threads" \
  --out build/ci/rcm_top_function

# The flow at full size, slice first since the top places its views
step slice-flow make --no-print-directory final-rcm_slice THREADS="$threads"
step slice-views make --no-print-directory views-slice THREADS="$threads"
step top-flow make --no-print-directory final-rcm_top THREADS="$threads"

# Constraints and taps on the placed layouts, and the floorplan and scan targets
step slice-early signoff run signoff/rcm_slice.toml --early build/rcm_slice/out/placed.def -j "$threads"
step top-early signoff run signoff/rcm_top.toml --early build/rcm_top/out/placed.def -j "$threads"
step slice-floorplan make --no-print-directory check-floorplan-slice
step top-floorplan make --no-print-directory check-floorplan-top

# Slack, router violations and unrouted nets that signoff/pending does not list
step measure-cases make --no-print-directory measure-cases
step slice-result python3 scripts/check_flow.py rcm_slice
step top-result python3 scripts/check_flow.py rcm_top

# Equivalence of each level's last netlist with its RTL
step slice-equivalence make --no-print-directory equiv-rcm_slice THREADS="$threads"
step top-equivalence make --no-print-directory equiv-rcm_top THREADS="$threads"
step equivalence-bad-cases make --no-print-directory equiv-bad-rcm_slice equiv-bad-rcm_top

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
