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
# Releases to sign off: 1.1 (the 1.2 GHz grade of release 1.1), 1.2 (the 1.4 GHz grade) and 1.3
# (revision A of the 1.2 GHz grade: A0's slice and top, and A1's top). The 1.4 GHz grade and revision
# A keep release 1.1's footprint and start from its layouts, so release 1.1's builds run for each.
# GRADES (1200, 1400) names releases 1.1 and 1.2 as before.
releases=${RELEASES:-}
if [ -z "$releases" ]; then
  for grade in ${GRADES:-1200 1400}; do
    case $grade in
      1200) releases="$releases 1.1" ;;
      1400) releases="$releases 1.2" ;;
      *) echo "GRADES: unknown grade $grade"; exit 2 ;;
    esac
  done
fi
for release in $releases; do
  case $release in
    1.1|1.2|1.3) ;;
    *) echo "RELEASES: unknown release $release"; exit 2 ;;
  esac
done
release() {
  [[ " $releases " == *" $1 "* ]]
}
grade() {
  case $1 in
    1200) release 1.1 ;;
    1400) release 1.2 ;;
  esac
}
# With more than one release, each runs its sign-off in a lane of its own beside the others, with
# fewer threads a run (at most 15 together: 1.2's run and 1.3's two top runs of 4, and three own
# scripts' threads)
lanes=$(echo $releases | wc -w)
if [ "$lanes" -gt 1 ]; then
  signoff_threads=4
  top_signoff_threads=4
  own_threads=1
fi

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

# The slices-off bench reads the sequencer's state from the final top's inverted flops
offsim_state='{~offsim_tb.dut.\u_power_seq.state[2]$_DFF_P_ .QN, ~offsim_tb.dut.\u_power_seq.state[1]$_DFF_P_ .QN, ~offsim_tb.dut.\u_power_seq.state[0]$_DFF_P_ .QN}'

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

# Own scripts that need only the final layouts and netlists, beside the top's sign-off run. Release
# 1.1's top is the reset isolation ECO: its netlist and layout are in build/rcm_top_eco/out.
eco_netlist=build/rcm_top_eco/out/rcm_top.v
own_scripts() {
  step check-floorplan-slice build $make --no-print-directory check-floorplan-slice
  step check-floorplan-top build $make --no-print-directory check-floorplan-top
  step check-floorplan-final build $make --no-print-directory check-floorplan-final-slice
  step check-upf-eco eco $make --no-print-directory check-upf-eco
  step measure-slice build $make --no-print-directory measure-slice
  step equiv-rcm_slice build $make --no-print-directory equiv-rcm_slice EQUIV_THREADS="$own_threads"
  step equiv-rcm_top_eco eco $make --no-print-directory equiv-rcm_top_eco EQUIV_THREADS="$own_threads"
  step equiv-bad-rcm_top_eco eco $make --no-print-directory equiv-bad-rcm_top_eco EQUIV_THREADS="$own_threads"
  step scansim-rcm_slice build limit $short_sim_limit env THREADS="$own_threads" \
    bash tools/run_sims.sh scansim rcm_slice
  step scansim-rcm_top eco limit $short_sim_limit env THREADS="$own_threads" NETLIST_TOP="$eco_netlist" \
    bash tools/run_sims.sh scansim rcm_top
  step fourstate-netlist eco limit $short_sim_limit env THREADS="$own_threads" NETLIST_TOP="$eco_netlist" \
    bash tools/run_sims.sh fourstate netlist
  step bistsim-netlist eco limit $short_sim_limit env THREADS="$own_threads" NETLIST_TOP="$eco_netlist" \
    bash tools/run_sims.sh bistsim netlist
  step offsim-netlist eco limit $offsim_limit env THREADS="$own_threads" NETLIST_TOP="$eco_netlist" \
    NETLIST_STATE="$offsim_state" bash tools/run_sims.sh offsim netlist
  step reset-netlist eco limit $short_sim_limit env THREADS="$own_threads" NETLIST_TOP="$eco_netlist" \
    bash tools/run_sims.sh reset
  step sims-bad-cases "" limit $short_sim_limit env THREADS="$own_threads" bash tools/run_sims.sh cases
}

# Own scripts that read both sign-off runs' outputs
after_signoff() {
  step flat-timing eco $make --no-print-directory flat-timing-eco MEASURE_THREADS="$own_threads"
  step measure-top eco $make --no-print-directory measure-top-eco
  step check-handoff-sta eco $make --no-print-directory check-handoff-sta-eco
}

# The 1.4 GHz grade's own scripts on its final netlists and layouts (flow/grade_checks.mk), as
# release 1.1's above
own_scripts_1400() {
  step check-floorplan-1400 build-1400 $make --no-print-directory check-floorplan-1400-slice \
    check-floorplan-1400-top check-floorplan-1400-final
  step check-floorplan-grade build-1400 $make --no-print-directory check-floorplan-grade check-floorplan-grade-case
  step check-upf-1400 build-1400 $make --no-print-directory check-upf-1400
  step measure-1400-slice build-1400 $make --no-print-directory measure-1400-slice
  step equiv-rcm_slice_1400 build-1400 $make --no-print-directory equiv-rcm_slice_1400 EQUIV_THREADS="$own_threads"
  step equiv-rcm_top_1400 build-1400 $make --no-print-directory equiv-rcm_top_1400 EQUIV_THREADS="$own_threads"
  step equiv-bad-rcm_top_1400 build-1400 $make --no-print-directory equiv-bad-rcm_top_1400 EQUIV_THREADS="$own_threads"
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

# Release 1.3's own scripts (flow/revision_checks.mk, flow/revision_sims.mk): A0's after its build,
# A1's after its ECO, beside A0's and A1's sign-off runs
own_scripts_a() {
  step checks-a0 build-a0 $make --no-print-directory checks-a0 EQUIV_THREADS="$own_threads" MEASURE_THREADS="$own_threads"
  step sims-a0 build-a0 limit $((offsim_limit + 6 * short_sim_limit)) $make --no-print-directory sims-a0 THREADS=1
  step checks-a1 build-a1 $make --no-print-directory checks-a1 EQUIV_THREADS="$own_threads" MEASURE_THREADS="$own_threads"
  step sims-a1 build-a1 limit $((offsim_limit + 6 * short_sim_limit)) $make --no-print-directory sims-a1 THREADS=1
  step xor-cases "" $make --no-print-directory xor-cases
}

# Release 1.3's own scripts that read the sign-off runs' outputs
after_signoff_a() {
  step flat-timing-a0 build-a0 $make --no-print-directory flat-timing-a0 MEASURE_THREADS="$own_threads"
  step flat-timing-a1 build-a1 $make --no-print-directory flat-timing-a1 MEASURE_THREADS="$own_threads"
  step measure-a0-top build-a0 $make --no-print-directory measure-a0-top
  step measure-a1-top build-a1 $make --no-print-directory measure-a1-top
  step check-handoff-sta-a0 build-a0 $make --no-print-directory check-handoff-sta-a0
  step check-handoff-sta-a1 build-a1 $make --no-print-directory check-handoff-sta-a1
}

if [ $dry -eq 0 ]; then
  rm -rf "$steps" "$summary"
  mkdir -p "$steps"
fi

# Both levels from the committed files, slice and its views first, then release 1.0's top, which
# must equal that of its release run byte for byte, and the ECO on it with its views
step build "" $make --no-print-directory final-rcm_slice views-rcm_slice final-rcm_top THREADS="$flow_threads"
step eco-start build $make --no-print-directory check-eco-start check-eco-start-case
step eco build $make --no-print-directory final-rcm_top_eco views-rcm_top_eco eco-timing THREADS="$flow_threads"
# The 1.4 GHz grade's levels, from release 1.1's RTL at 714 ps in the 1.2 GHz grade's footprint
# (beside revision A's builds, each on the flow's threads)
build_1400_pid=""
if grade 1400; then
  if [ $dry -eq 1 ]; then
    step build-1400 eco $make --no-print-directory final-rcm_slice_1400 views-rcm_slice_1400 final-rcm_top_1400 \
      views-rcm_top_1400 THREADS="$flow_threads"
  else
    step build-1400 eco $make --no-print-directory final-rcm_slice_1400 views-rcm_slice_1400 final-rcm_top_1400 \
      views-rcm_top_1400 THREADS="$flow_threads" > "$steps/build_1400.out" 2>&1 &
    build_1400_pid=$!
  fi
fi
# Revision A0 of both levels in release 1.1's footprint, with A0's room for A1; then A1's ECO on
# A0's routed top, its reset paths at SS and FF and its XOR with A0
if release 1.3; then
  step build-a0 eco $make --no-print-directory place-rcm_slice_a0 final-rcm_slice_a0 views-rcm_slice_a0 place-rcm_top_a0 final-rcm_top_a0 \
    views-rcm_top_a0 margins-a0 THREADS="$flow_threads"
  step build-a1 build-a0 $make --no-print-directory final-rcm_top_a1 reset-timing-a1 xor-a1 THREADS="$flow_threads"
fi
if [ -n "$build_1400_pid" ]; then
  wait "$build_1400_pid"
  cat "$steps/build_1400.out"
fi

lane_1_1() {
  # The own scripts beside both sign-off runs, one at a time; the slice's whole run first, which the
  # top's levels check reads from build/signoff/rcm_slice, then the ECO top's (at most 15 threads)
  own_pids=()
  if grade 1200; then
    slice_signoff=(verdict_pass signoff run signoff/rcm_slice.toml --release -j "$signoff_threads")
    top_signoff=(verdict_pass signoff run signoff/rcm_top_reset_isolation.toml --release -j "$top_signoff_threads")
    if [ $dry -eq 1 ]; then
      step signoff-rcm_slice build "${slice_signoff[@]}"
      step signoff-rcm_top_eco eco "${top_signoff[@]}"
      echo "-- beside both sign-off runs, one at a time:"
      own_scripts
      echo "-- once signoff-rcm_top_eco has ended:"
    else
      own_scripts > "$steps/own_scripts.out" 2>&1 &
      own_pid=$!
      step signoff-rcm_slice build "${slice_signoff[@]}"
      step signoff-rcm_top_eco eco "${top_signoff[@]}"
    fi
    after_signoff
    if [ $dry -eq 0 ]; then
      wait "$own_pid"
      cat "$steps/own_scripts.out"
    fi
  fi
}

lane_1_2() {
  # The 1.4 GHz grade: sign-off's release runs of its slice and top, and every own script on its
  # netlists
  if grade 1400; then
    slice_signoff_1400=(verdict_pass signoff run signoff/rcm_slice_1400.toml --release -j "$signoff_threads")
    top_signoff_1400=(verdict_pass signoff run signoff/rcm_top_1400.toml --release -j "$top_signoff_threads")
    if [ $dry -eq 1 ]; then
      step signoff-rcm_slice_1400 build-1400 "${slice_signoff_1400[@]}"
      step signoff-rcm_top_1400 build-1400 "${top_signoff_1400[@]}"
      echo "-- beside both sign-off runs of the grade, one at a time:"
      own_scripts_1400
      echo "-- once signoff-rcm_top_1400 has ended:"
    else
      own_scripts_1400 > "$steps/own_scripts_1400.out" 2>&1 &
      own_pid_1400=$!
      step signoff-rcm_slice_1400 build-1400 "${slice_signoff_1400[@]}"
      step signoff-rcm_top_1400 build-1400 "${top_signoff_1400[@]}"
    fi
    after_signoff_1400
    if [ $dry -eq 0 ]; then
      wait "$own_pid_1400"
      cat "$steps/own_scripts_1400.out"
    fi
  fi
}

# Release 1.3: the whole run of A0's slice, which the tops' levels checks read, then A0's top and
# A1's top side by side, with the own scripts beside them
lane_1_3() {
  if release 1.3; then
    slice_signoff_a0=(verdict_pass signoff run signoff/rcm_slice_a0.toml --release -j "$signoff_threads")
    top_signoff_a0=(verdict_pass signoff run signoff/rcm_top_a0.toml --release -j "$top_signoff_threads")
    top_signoff_a1=(verdict_pass signoff run signoff/rcm_top_a1.toml --release -j "$top_signoff_threads")
    if [ $dry -eq 1 ]; then
      step signoff-rcm_slice_a0 build-a0 "${slice_signoff_a0[@]}"
      step signoff-rcm_top_a0 signoff-rcm_slice_a0 "${top_signoff_a0[@]}"
      step signoff-rcm_top_a1 "signoff-rcm_slice_a0 build-a1" "${top_signoff_a1[@]}"
      echo "-- beside release 1.3's sign-off runs, one at a time:"
      own_scripts_a
      echo "-- once signoff-rcm_top_a0 and signoff-rcm_top_a1 have ended:"
    else
      own_scripts_a > "$steps/own_scripts_a.out" 2>&1 &
      local own_pid_a=$!
      step signoff-rcm_slice_a0 build-a0 "${slice_signoff_a0[@]}"
      step signoff-rcm_top_a1 "signoff-rcm_slice_a0 build-a1" "${top_signoff_a1[@]}" > "$steps/top_a1.out" 2>&1 &
      local top_a1_pid=$!
      step signoff-rcm_top_a0 signoff-rcm_slice_a0 "${top_signoff_a0[@]}"
      wait "$top_a1_pid"
      cat "$steps/top_a1.out"
    fi
    after_signoff_a
    if [ $dry -eq 0 ]; then
      wait "$own_pid_a"
      cat "$steps/own_scripts_a.out"
    fi
  fi
}

# The releases' lanes: one at a time in a dry run, else side by side
if [ $dry -eq 1 ]; then
  lane_1_1
  lane_1_2
  lane_1_3
else
  lane_1_1 > "$steps/lane_1_1.out" 2>&1 &
  lane_11_pid=$!
  lane_1_2 > "$steps/lane_1_2.out" 2>&1 &
  lane_12_pid=$!
  lane_1_3 > "$steps/lane_1_3.out" 2>&1 &
  lane_13_pid=$!
  wait "$lane_11_pid" "$lane_12_pid" "$lane_13_pid"
  cat "$steps/lane_1_1.out" "$steps/lane_1_2.out" "$steps/lane_1_3.out"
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
