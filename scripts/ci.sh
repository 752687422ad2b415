#!/usr/bin/env bash
# Checks of every landing: models and own scripts, sign-off of function and constraints, and the
# flow at full size through detailed routing and GDS at both levels, with the equivalence of the
# last netlists. The function checks run beside the flow, since neither needs the other.
set -u
cd "$(dirname "$0")/.."

flow_threads=${CI_FLOW_THREADS:-6}
check_threads=${CI_CHECK_THREADS:-4}
mkdir -p build/ci
passed=0
failed=0

listed=0

# A failing step whose own key (no colon) stands in signoff/pending is a listed miss, not a failure
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "-- $name passed ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif [ -n "${key:-}" ] && grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "-- $name FAILED, listed in signoff/pending as $key ($((SECONDS - start)) s)"
    listed=$((listed + 1))
  else
    echo "-- $name FAILED ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
  key=
}

# Function at both levels, with coverage and mutants, beside each other in the background
function_check() {
  local level=$1
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$check_threads" \
    --out "build/ci/${level}_function" > "build/ci/${level}_function.log" 2>&1
  echo $? > "build/ci/${level}_function.status"
}
function_check rcm_slice &
slice_function_pid=$!
function_check rcm_top &
top_function_pid=$!

# The reset isolation ECO's function: the patched copies' design and bench
eco_function_check() {
  make --no-print-directory eco-copy > build/ci/eco_function.log 2>&1 \
    && signoff run signoff/rcm_top_reset_isolation.toml --only lock,design,bench -j "$check_threads" \
      --out build/ci/rcm_top_reset_isolation_function >> build/ci/eco_function.log 2>&1
  echo $? > build/ci/eco_function.status
}
eco_function_check &
eco_function_pid=$!

# The 1.4 GHz grade's function: its configurations' lock, design and bench, on the patched copies
grade_function_check() {
  local level=$1
  make --no-print-directory eco-copy > "build/ci/${level}_function.log" 2>&1 \
    && signoff run "signoff/$level.toml" --only lock,design,bench -j "$check_threads" \
      --out "build/ci/${level}_function" >> "build/ci/${level}_function.log" 2>&1
  echo $? > "build/ci/${level}_function.status"
}

# Release 1.3's function on the revisions' patched copies, which the step revision-copies writes:
# the ID reads of A0 and A1, and A1's reset cases on its RTL
revision_function_check() {
  local level=$1
  signoff run "signoff/$level.toml" --only lock,design,bench -j "$check_threads" \
    --out "build/ci/${level}_function" > "build/ci/${level}_function.log" 2>&1
  echo $? > "build/ci/${level}_function.status"
}

# Own scripts and the reference model. The layout XOR's cases run here in $PYTHON_EXE, the
# interpreter with KLayout's module, and fail where it is not set.
step model-tests python3 -m pytest -q tests tools
step measure-cases make --no-print-directory measure-cases

# The flow at full size, slice first since the top places its views
step slice-flow make --no-print-directory place-rcm_slice final-rcm_slice THREADS="$flow_threads"
step slice-views make --no-print-directory views-slice THREADS="$flow_threads"
step top-flow make --no-print-directory place-rcm_top final-rcm_top THREADS="$flow_threads"

# The reset isolation ECO on the routed top, which must start from release 1.0's layouts
step eco-start make --no-print-directory check-eco-start
step eco-start-case make --no-print-directory check-eco-start-case
step eco-flow make --no-print-directory final-rcm_top_eco THREADS="$flow_threads"

# Constraints and taps on the placed layouts, and the floorplan and scan targets
step slice-early signoff run signoff/rcm_slice.toml --early build/rcm_slice/out/placed.def -j "$flow_threads"
step top-early signoff run signoff/rcm_top.toml --early build/rcm_top/out/placed.def -j "$flow_threads"
step slice-floorplan make --no-print-directory check-floorplan-slice
step top-floorplan make --no-print-directory check-floorplan-top

# The power intent on the final top netlist, and the bypassed clamp that its check must find
step upf make --no-print-directory check-upf
step upf-cases make --no-print-directory check-upf-cases
step upf-eco make --no-print-directory check-upf-eco

# The committed bump assignment, and so sign-off's feed points, must be the routed top's
step bumps bash -c 'python3 scripts/gen_bumps.py build/rcm_top/out/rcm_top.def -o build/ci/bumps.csv && diff -q build/ci/bumps.csv flow/rcm_top/bumps.csv'

# The 1.4 GHz grade: its slice routed with its views, which the grade's top places, and its top
# through placement, with sign-off's constraints and taps on both placed layouts
step grade-slice-flow make --no-print-directory place-rcm_slice_1400 final-rcm_slice_1400 views-rcm_slice_1400 \
  THREADS="$flow_threads"
step grade-top-place make --no-print-directory place-rcm_top_1400 THREADS="$flow_threads"
step grade-slice-early signoff run signoff/rcm_slice_1400.toml --early build/rcm_slice_1400/out/placed.def -j "$flow_threads" \
  --out build/ci/rcm_slice_1400_early
step grade-top-early signoff run signoff/rcm_top_1400.toml --early build/rcm_top_1400/out/placed.def -j "$flow_threads" \
  --out build/ci/rcm_top_1400_early

# The grade's function checks and then release 1.3's run in two lanes once the ECO's has ended, so
# that at most two run at a time. The revisions' copies are written first, since the lanes and the
# steps below read them.
wait "$eco_function_pid"
step revision-copies make --no-print-directory eco-copy eco-copy-revision_id eco-copy-async_reset
(grade_function_check rcm_slice_1400; revision_function_check rcm_top_a0) &
first_lane_pid=$!
(grade_function_check rcm_top_1400; revision_function_check rcm_top_a1) &
second_lane_pid=$!

# Slack, router violations and unrouted nets that signoff/pending does not list
step slice-result python3 scripts/check_flow.py rcm_slice
step top-result python3 scripts/check_flow.py rcm_top
step eco-result make --no-print-directory check-flow-eco

# Equivalence of each level's last netlist with its RTL, and the cases that must be found unequal
key=equivalence_rcm_slice step slice-equivalence make --no-print-directory equiv-rcm_slice
key=equivalence_rcm_top step top-equivalence make --no-print-directory equiv-rcm_top
step equivalence-bad-cases make --no-print-directory equiv-bad-rcm_slice equiv-bad-rcm_top
step eco-equivalence make --no-print-directory equiv-rcm_top_eco
step eco-equivalence-bad-case make --no-print-directory equiv-bad-rcm_top_eco

# Release 1.3: revision A0's slice through placement, with its spare groups held on the placed DEF
# to the 25 um reach that the routed slice must meet, though cells may still move slightly before
# routing. The spare flops' clock is the port net clk, since the tree is not built yet.
step a0-slice-place make --no-print-directory place-rcm_slice_a0 THREADS="$flow_threads"
step a0-slice-spares make --no-print-directory check-spares-a0-slice A0_SLICE_DEF=build/rcm_slice_a0/out/placed.def \
  SPARES_CLOCK_NET=clk
step spares-cases make --no-print-directory check-spares-cases

# A1's reset cases, and the same cases failing on A0, on the synthesized netlists. A1's routed
# netlist needs A0's routed top, about ten minutes more than CI has. The synthesized tops keep the
# clamps and the revision bits as modules of their own, which the bench's net list reads as a
# flat netlist's; they have no scan flops, which these cases leave in functional mode.
step a1-reset-netlists make --no-print-directory synth-rcm_slice_a0 synth-rcm_top_a0 build/rcm_top_a1/synth/rcm_top.v \
  THREADS="$flow_threads"
step a1-reset-cases env THREADS="$check_threads" BUILD=build/ci/sims_a1 NETLIST_TOP=build/rcm_top_a1/synth/rcm_top.v \
  NETLIST_TOP_BEFORE=build/rcm_top_a0/synth/rcm_top.v NETLIST_SLICE=build/rcm_slice_a0/synth/rcm_slice.v \
  tools/run_sims.sh reset_a1

# The function checks' verdicts
wait "$slice_function_pid" "$top_function_pid" "$first_lane_pid" "$second_lane_pid"
for level in rcm_slice rcm_top eco rcm_slice_1400 rcm_top_1400 rcm_top_a0 rcm_top_a1; do
  tail -3 "build/ci/${level}_function.log"
  step "$level-function" test "$(cat "build/ci/${level}_function.status" 2>/dev/null)" = 0
done

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
