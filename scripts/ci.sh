#!/usr/bin/env bash
# Checks of every landing: models and own scripts, sign-off of function and constraints, and the
# flow at full size through detailed routing and GDS at every delivered level (revision B0 of the
# 1.2 GHz grade and the 1.4 GHz grade, slice and top each), with the flow's results and the
# equivalence of each last netlist. The two grades' flows run side by side, and the function checks
# beside them.
set -u
cd "$(dirname "$0")/.."

flow_threads=${CI_FLOW_THREADS:-6}
check_threads=${CI_CHECK_THREADS:-3}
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

# The result of a background job: its status file holds its exit code, and its log's end is shown
finished() {
  local name=$1
  tail -3 "build/ci/$name.log"
  test "$(cat "build/ci/$name.status" 2>/dev/null)" = 0
}

# Own scripts and the reference model. The layout XOR's cases run here in $PYTHON_EXE, the
# interpreter with KLayout's module, and fail where it is not set.
step model-tests python3 -m pytest -q tests tools
step measure-cases make --no-print-directory measure-cases
step revision-copies make --no-print-directory eco-copy-revision_b eco-copy-event_order

# Function of every delivered level on its patched copy: lock, design and bench, with coverage and
# mutants at the 1.2 GHz grade's levels, two checks at a time beside the flows
function_check() {
  local level=$1
  local checks=$2
  signoff run "signoff/$level.toml" --only "$checks" -j "$check_threads" --out "build/ci/${level}_function" \
    > "build/ci/${level}_function.log" 2>&1
  echo $? > "build/ci/${level}_function.status"
}
(function_check rcm_slice_b0 lock,design,bench,coverage,mutants; function_check rcm_slice_1400 lock,design,bench) &
first_lane_pid=$!
(function_check rcm_top_b0 lock,design,bench,coverage,mutants; function_check rcm_top_1400 lock,design,bench) &
second_lane_pid=$!

# The flow at full size, one grade a lane: the slice with its views first, since the top places them
grade_flow() {
  local grade=$1
  make --no-print-directory place-rcm_slice_$grade final-rcm_slice_$grade views-rcm_slice_$grade \
    THREADS="$flow_threads" > "build/ci/${grade}_slice_flow.log" 2>&1
  echo $? > "build/ci/${grade}_slice_flow.status"
  make --no-print-directory place-rcm_top_$grade final-rcm_top_$grade THREADS="$flow_threads" \
    > "build/ci/${grade}_top_flow.log" 2>&1
  echo $? > "build/ci/${grade}_top_flow.status"
}
grade_flow b0 &
b0_flow_pid=$!
grade_flow 1400 &
grade_flow_pid=$!
wait "$b0_flow_pid" "$grade_flow_pid"
step b0-slice-flow finished b0_slice_flow
step b0-top-flow finished b0_top_flow
step 1400-slice-flow finished 1400_slice_flow
step 1400-top-flow finished 1400_top_flow

# Slack, router violations and unrouted nets that signoff/pending does not list
for level in rcm_slice_b0 rcm_top_b0 rcm_slice_1400 rcm_top_1400; do
  step "$level-result" python3 scripts/check_flow.py "$level"
done

# Constraints and taps on the placed layouts, the four levels side by side in the background while
# the short checks below run
early_check() {
  local level=$1
  signoff run "signoff/$level.toml" --early "build/$level/out/placed.def" -j "$check_threads" \
    --out "build/ci/${level}_early" > "build/ci/${level}_early.log" 2>&1
  echo $? > "build/ci/${level}_early.status"
}
early_pids=()
for level in rcm_slice_b0 rcm_top_b0 rcm_slice_1400 rcm_top_1400; do
  early_check "$level" &
  early_pids+=($!)
done

# The floorplan, scan and spare targets
step b0-floorplan make --no-print-directory check-floorplan-b0-slice check-floorplan-b0-top check-floorplan-b0-final
step 1400-floorplan make --no-print-directory check-floorplan-1400-slice check-floorplan-1400-top check-floorplan-1400-final
step floorplan-cases make --no-print-directory check-floorplan-cases
step b0-spares make --no-print-directory check-spares-b0-slice check-spares-b0-top
step spares-cases make --no-print-directory check-spares-cases
step case-analysis make --no-print-directory check-case-analysis check-case-analysis-cases

# The power intent on the final top netlists, and the bypassed clamp that its check must find
step b0-upf make --no-print-directory check-upf-b0
step 1400-upf make --no-print-directory check-upf-1400
step upf-cases make --no-print-directory check-upf-cases

# The committed bump assignment, and so sign-off's feed points, must be each routed top's
for level in rcm_top_b0 rcm_top_1400; do
  step "$level-bumps" bash -c "python3 scripts/gen_bumps.py build/$level/out/rcm_top.def -o build/ci/${level}_bumps.csv \
    && diff -q build/ci/${level}_bumps.csv flow/rcm_top/bumps.csv"
done

wait "${early_pids[@]}"
for level in rcm_slice_b0 rcm_top_b0 rcm_slice_1400 rcm_top_1400; do
  step "$level-early" finished "${level}_early"
done

# Equivalence of each level's last netlist with its RTL, and the bad cases that must be found
# unequal: a netlist with one output inverted, and A1's RTL against B0's top
for level in rcm_slice_b0 rcm_top_b0 rcm_slice_1400 rcm_top_1400; do
  key=equivalence_$level step "$level-equivalence" make --no-print-directory "equiv-$level" EQUIV_THREADS="$flow_threads"
done
step equivalence-bad-cases make --no-print-directory equiv-bad-rcm_slice_b0 equiv-bad-rcm_top_b0 \
  equiv-inverted-rcm_slice_1400 equiv-inverted-rcm_top_1400 EQUIV_THREADS="$flow_threads"

# The function checks' verdicts
wait "$first_lane_pid" "$second_lane_pid"
for level in rcm_slice_b0 rcm_top_b0 rcm_slice_1400 rcm_top_1400; do
  step "$level-function" finished "${level}_function"
done

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
