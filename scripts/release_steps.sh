#!/usr/bin/env bash
# Steps of make signoff, with one summary line per step (also in build/signoff.summary)
set -u
cd "$(dirname "$0")/.."

signoff_threads=${SIGNOFF_THREADS:?set by the Makefile}
top_signoff_threads=${TOP_SIGNOFF_THREADS:?set by the Makefile}
flow_threads=${FLOW_THREADS:?set by the Makefile}
own_threads=${OWN_THREADS:?set by the Makefile}
# Sub-makes run one job at a time, so that a -j given to make signoff does not add threads
make="${MAKE:-make} -j1"
steps=build/signoff_steps
summary=build/signoff.summary
# Release 1.4, the current release of both speed grades: revision B0 of the 1.2 GHz grade and the
# 1.4 GHz grade, each a base on all layers in release 1.0's footprint, whose routed layouts are built
# first as the reference of both. Each grade runs its sign-off in a lane of its own beside the other's.

# make -n signoff lists the steps and runs none
dry=0
case "${1:-}" in
  --dry-run) dry=1 ;;
  "") ;;
  *) echo "usage: $0 [--dry-run]"; exit 2 ;;
esac
if [[ "${MAKEFLAGS:-}" =~ ^[[:alpha:]]*n ]]; then
  dry=1
fi

# step NAME NEEDED-STEPS COMMAND...: runs COMMAND unless a needed step failed, and keeps its
# result in build/signoff_steps/NAME.result. A step that can't run is a failure.
step() {
  local name=$1
  local needed=$2
  shift 2
  if [ $dry -eq 1 ]; then
    printf '%-22s after %-24s %s\n' "$name" "${needed:--}" "$*"
    return 0
  fi
  local result=$steps/$name.result
  local log=$steps/$name.log
  step_log=$log
  local start=$SECONDS
  local status=1
  local note=""
  local blocker
  for blocker in $needed; do
    if ! grep -q ' PASS ' "$steps/$blocker.result" 2>/dev/null; then
      note="not run: $blocker failed"
    fi
  done
  if [ -z "$note" ]; then
    echo "== $name: $*"
    "$@" > "$log" 2>&1
    status=$?
    tail -5 "$log"
    note="exit $status, log $log"
  fi
  local verdict=FAIL
  [ $status -eq 0 ] && verdict=PASS
  printf '%-22s %s %6d s  %s\n' "$name" "$verdict" $((SECONDS - start)) "$note" > "$result"
  cat "$result"
}

# A sign-off run passes only with the verdict SIGNOFF PASS
verdict_pass() {
  "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
  tail -1 "$step_log" | grep -q '^SIGNOFF PASS'
}

# Time limits of the simulation steps, past which a step fails. The short runs took 8 to 45 s in
# release runs. The slices-off run took 23 to 25 minutes there on four simulator threads, and takes
# 9 minutes alone on one (534 and 557 s). Each limit is about six times a run alone, which leaves room
# for a machine loaded by sign-off and still stops a run that has stalled, as one did for two hours.
short_sim_limit=300
offsim_limit=3600
limit() {
  bash scripts/time_limit.sh "$@"
}

# The 1.4 GHz grade's own scripts on its final netlists and layouts (flow/grade_checks.mk)
own_scripts_1400() {
  step check-floorplan-1400 build-1400 $make --no-print-directory check-floorplan-1400-slice \
    check-floorplan-1400-top check-floorplan-1400-final
  step check-floorplan-grade "build build-1400" $make --no-print-directory check-floorplan-grade check-floorplan-grade-case
  step check-upf-1400 build-1400 $make --no-print-directory check-upf-1400
  step measure-1400-slice build-1400 $make --no-print-directory measure-1400-slice
  step equiv-rcm_slice_1400 build-1400 $make --no-print-directory equiv-rcm_slice_1400 EQUIV_THREADS="$own_threads"
  step equiv-rcm_top_1400 build-1400 $make --no-print-directory equiv-rcm_top_1400 EQUIV_THREADS="$own_threads"
  step equiv-bad-rcm_top_1400 "build build-1400" $make --no-print-directory equiv-bad-rcm_top_1400 EQUIV_THREADS="$own_threads"
  step scansim-1400-slice build-1400 limit $short_sim_limit $make --no-print-directory scansim-1400-slice \
    THREADS="$own_threads"
  step scansim-1400-top build-1400 limit $short_sim_limit $make --no-print-directory scansim-1400-top \
    THREADS="$own_threads"
  step fourstate-1400 build-1400 limit $short_sim_limit $make --no-print-directory fourstate-1400 \
    THREADS="$own_threads"
  step bistsim-1400 build-1400 limit $short_sim_limit $make --no-print-directory bistsim-1400 \
    THREADS="$own_threads"
  step offsim-1400 build-1400 limit $offsim_limit $make --no-print-directory offsim-1400 THREADS="$own_threads"
  step reset-1400 build-1400 limit $short_sim_limit $make --no-print-directory reset-1400 THREADS="$own_threads"
  step reset-timing-1400 build-1400 $make --no-print-directory reset-timing-1400 THREADS="$own_threads"
}

# The grade's own scripts that read both of its sign-off runs' outputs
after_signoff_1400() {
  step flat-timing-1400 build-1400 $make --no-print-directory flat-timing-1400 MEASURE_THREADS="$own_threads"
  step measure-1400-top build-1400 $make --no-print-directory measure-1400-top
  step check-handoff-sta-1400 build-1400 $make --no-print-directory check-handoff-sta-1400
}

# Revision B0's own scripts (flow/revision_b_checks.mk, flow/revision_b_sims.mk) after its build,
# beside its sign-off runs, and those that read the sign-off runs' outputs after them
own_scripts_b0() {
  step checks-b0 build-b0 $make --no-print-directory checks-b0 EQUIV_THREADS="$own_threads" MEASURE_THREADS="$own_threads"
  step sims-b0 build-b0 limit $((offsim_limit + 6 * short_sim_limit)) $make --no-print-directory sims-b0 THREADS=1
  step case-analysis "" $make --no-print-directory check-case-analysis check-case-analysis-cases
  step sims-bad-cases "" limit $short_sim_limit env THREADS="$own_threads" bash tools/run_sims.sh cases
}

after_signoff_b0() {
  step checks-b0-signoff build-b0 $make --no-print-directory checks-b0-signoff MEASURE_THREADS="$own_threads"
}

if [ $dry -eq 0 ]; then
  rm -rf "$steps" "$summary"
  mkdir -p "$steps"
fi

# Release 1.0's levels, the footprint that both grades keep and their sign-off's frozen start, and
# both grades' levels from the committed files beside them, each on the flow's threads
build_steps() {
  step build "" $make --no-print-directory final-rcm_slice views-rcm_slice final-rcm_top THREADS="$flow_threads"
}
build_b0_steps() {
  step build-b0 "" $make --no-print-directory place-rcm_slice_b0 final-rcm_slice_b0 views-rcm_slice_b0 \
    place-rcm_top_b0 final-rcm_top_b0 views-rcm_top_b0 reset-timing-b0 THREADS="$flow_threads"
}
build_1400_steps() {
  step build-1400 "" $make --no-print-directory final-rcm_slice_1400 views-rcm_slice_1400 final-rcm_top_1400 \
    views-rcm_top_1400 THREADS="$flow_threads"
}
if [ $dry -eq 1 ]; then
  build_steps
  build_b0_steps
  build_1400_steps
else
  build_steps > "$steps/build.out" 2>&1 &
  build_pid=$!
  build_b0_steps > "$steps/build_b0.out" 2>&1 &
  build_b0_pid=$!
  build_1400_steps > "$steps/build_1400.out" 2>&1 &
  build_1400_pid=$!
  wait "$build_pid" "$build_b0_pid" "$build_1400_pid"
  cat "$steps/build.out" "$steps/build_b0.out" "$steps/build_1400.out"
fi

# The 1.4 GHz grade: the whole run of its slice, then of its top, with the own scripts beside them
lane_1400() {
  slice_signoff_1400=(verdict_pass signoff run signoff/rcm_slice_1400.toml --release -j "$signoff_threads")
  top_signoff_1400=(verdict_pass signoff run signoff/rcm_top_1400.toml --release -j "$top_signoff_threads")
  if [ $dry -eq 1 ]; then
    step signoff-rcm_slice_1400 "build build-1400" "${slice_signoff_1400[@]}"
    step signoff-rcm_top_1400 signoff-rcm_slice_1400 "${top_signoff_1400[@]}"
    echo "-- beside the grade's sign-off runs, one at a time:"
    own_scripts_1400
    echo "-- once signoff-rcm_top_1400 has ended:"
  else
    own_scripts_1400 > "$steps/own_scripts_1400.out" 2>&1 &
    local own_pid_1400=$!
    step signoff-rcm_slice_1400 "build build-1400" "${slice_signoff_1400[@]}"
    step signoff-rcm_top_1400 signoff-rcm_slice_1400 "${top_signoff_1400[@]}"
  fi
  after_signoff_1400
  if [ $dry -eq 0 ]; then
    wait "$own_pid_1400"
    cat "$steps/own_scripts_1400.out"
  fi
}

# Revision B0: the whole run of B0's slice, which the top's levels check reads, then B0's top, with
# the own scripts beside them
lane_b0() {
  slice_signoff_b0=(verdict_pass signoff run signoff/rcm_slice_b0.toml --release -j "$signoff_threads")
  top_signoff_b0=(verdict_pass signoff run signoff/rcm_top_b0.toml --release -j "$top_signoff_threads")
  if [ $dry -eq 1 ]; then
    step signoff-rcm_slice_b0 "build build-b0" "${slice_signoff_b0[@]}"
    step signoff-rcm_top_b0 signoff-rcm_slice_b0 "${top_signoff_b0[@]}"
    echo "-- beside B0's sign-off runs, one at a time:"
    own_scripts_b0
    echo "-- once signoff-rcm_top_b0 has ended:"
  else
    own_scripts_b0 > "$steps/own_scripts_b0.out" 2>&1 &
    local own_pid_b0=$!
    step signoff-rcm_slice_b0 "build build-b0" "${slice_signoff_b0[@]}"
    step signoff-rcm_top_b0 signoff-rcm_slice_b0 "${top_signoff_b0[@]}"
  fi
  after_signoff_b0
  if [ $dry -eq 0 ]; then
    wait "$own_pid_b0"
    cat "$steps/own_scripts_b0.out"
  fi
}

# The grades' lanes: one at a time in a dry run, else side by side
if [ $dry -eq 1 ]; then
  lane_b0
  lane_1400
else
  lane_b0 > "$steps/lane_b0.out" 2>&1 &
  lane_b0_pid=$!
  lane_1400 > "$steps/lane_1400.out" 2>&1 &
  lane_1400_pid=$!
  wait "$lane_b0_pid" "$lane_1400_pid"
  cat "$steps/lane_b0.out" "$steps/lane_1400.out"
fi
[ $dry -eq 1 ] && exit 0

# One line per step, in the order that make -n signoff lists
bash "$0" --dry-run | awk '!/^--/ {print $1}' | while read -r name; do
  if [ -f "$steps/$name.result" ]; then
    cat "$steps/$name.result"
  else
    printf '%-22s %s %6d s  %s\n' "$name" FAIL 0 "no result"
  fi
done > "$summary"
failures=$(grep -vc ' PASS ' "$summary")
echo "== make signoff: $(grep -c ' PASS ' "$summary") passed, $failures failed"
cat "$summary"
[ "$failures" -eq 0 ]
