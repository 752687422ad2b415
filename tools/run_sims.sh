#!/bin/bash
# The own simulations in poppy: slices-off, four-state, BIST, scan shift, and their bad cases
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-3}
BUILD=${BUILD:-build/sims}
NETLIST_TOP=${NETLIST_TOP:-build/rcm_top/out/rcm_top.v}
NETLIST_TOP_BEFORE=${NETLIST_TOP_BEFORE:-build/rcm_top/out/rcm_top.v}
NETLIST_SLICE=${NETLIST_SLICE:-build/rcm_slice/out/rcm_slice.v}
CHAINS_TOP=${CHAINS_TOP:-build/rcm_top/flow/reports/asap7/rcm_top/base/scan_chains.txt}
CHAINS_SLICE=${CHAINS_SLICE:-build/rcm_slice/flow/reports/asap7/rcm_slice/base/scan_chains.txt}
CELLS=${CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

# Sequencer state in the top netlist, for the slices-off bench (the RTL's is its default)
NETLIST_STATE=${NETLIST_STATE:-}

# ID register value that the four-state and slices-off benches expect, eight hex digits; unset,
# the benches expect release 1.1's 52434D01
EXPECT_ID=${EXPECT_ID:-}
ID_ARGS=()
if [ -n "$EXPECT_ID" ]; then
  [[ "$EXPECT_ID" =~ ^[0-9A-Fa-f]{8}$ ]] || { echo "FAIL EXPECT_ID $EXPECT_ID is not eight hex digits"; exit 1; }
  ID_ARGS=("+expect_id=$EXPECT_ID")
fi

# ASYNC_RESET=1: the core reset asserts with rst_n and no clock (revision A1), so the four-state
# bench takes the reset table in which the handshakes and n_axi_clk are known from power-on
RESET_ARGS=()
if [ "${ASYNC_RESET:-0}" = 1 ]; then
  RESET_ARGS=(+asynchronous_reset)
fi

POPPY="poppy sim --threads $THREADS --build-threads $THREADS"
SLICE_OUTPUTS=ev_ready,ev_idle,ret_ready,fetch_valid,fetch_data,work0_valid,work0_data,work1_valid,work1_data,cfg_req_ready,cfg_resp_valid,cfg_resp_data,bist_done,bist_fail,scan_out

RTL_FILES=(rtl/rcm_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/models/*.sv
           -v "$CELLS/asap7sc7p5t_AO_RVT_TT_201020.v")

fail() {
  echo "FAIL $*"
  exit 1
}

# Cell models for every threshold flavour, made from the kit's RVT models outside the repository
cell_models() {
  local folder=$BUILD/cells
  mkdir -p "$folder"
  for flavour in R L SL; do
    for model in "$CELLS"/asap7sc7p5t_*_RVT_TT_*.v "$CELLS/empty.v"; do
      [ -f "$model" ] || fail "cell model $model missing"
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" \
        > "$folder/$(basename "$model" .v)_$flavour.v"
    done
  done
  NETLIST_CELLS=()
  for model in "$folder"/*.v; do
    NETLIST_CELLS+=(-v "$model")
  done
}

need_netlists() {
  for netlist in "$@"; do
    [ -f "$netlist" ] || fail "no netlist: $netlist missing"
  done
}

# Prints the bench's last summary line and returns its status
summary() {
  local log=$1
  local status=$2
  grep -E '^(PASS|FAIL|UNKNOWN|[0-9]+ passed)|watchdog|FATAL|error' "$log" | grep -v '^PASS' | tail -40
  grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1 | grep -q . \
    || { echo "FAIL no result line in $log"; return 1; }
  return "$status"
}

run_offsim() {
  local mode=$1
  local folder=$BUILD/offsim_$mode
  local files
  local defines=()
  local check=()
  local simulator=$POPPY
  mkdir -p "$folder"

  if [ "$mode" = rtl ]; then
    files=("${RTL_FILES[@]}")

    # Flop and memory bits of the top, for the unknown check
    yosys -q -p "read_slang --top rcm_top --blackboxed-module rcm_slice \
        --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module AO22x1_ASAP7_75t_R \
        $(printf '%s ' rtl/rcm_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/models/*.sv) \
        $CELLS/asap7sc7p5t_AO_RVT_TT_201020.v; hierarchy -top rcm_top; proc; opt_clean; \
        write_json $folder/rcm_top.json" > "$folder/state_bits.log" 2>&1 \
      || { tail -20 "$folder/state_bits.log"; fail "offsim: the top's flops could not be listed"; }
    python3 scripts/list_state_bits.py "$folder/rcm_top.json" rcm_top "$folder/state_bits.txt" \
      || fail "offsim: the top's flops could not be listed"
    check=(--only "$folder/state_bits.txt")
  else
    need_netlists "$NETLIST_TOP" "$NETLIST_SLICE"
    [ -n "$NETLIST_STATE" ] || fail "offsim: NETLIST_STATE (the sequencer state in the netlist) not set"
    cell_models
    sed 's/^\(\s*module\s\+\)rcm_slice\b/\1rcm_slice_core/' "$NETLIST_SLICE" > "$folder/rcm_slice_core.v"
    files=("$NETLIST_TOP" "$folder/rcm_slice_core.v" tests/offsim/rcm_slice_standin.sv
           tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv "${NETLIST_CELLS[@]}")
    defines=(+define+NETLIST "+define+SEQUENCER_STATE=$NETLIST_STATE" -nospecify -initreg random:1)
    check=(--cell-flops)

    # One simulating thread in a fixed order (--repeat). With several, this run's time on the
    # same build went from 23 minutes to more than two hours, with the same values in the dump.
    simulator="poppy sim --threads 1 --repeat --build-threads $THREADS"
  fi

  $simulator --top offsim_tb -I tests/offsim "${defines[@]}" +define+DUMP_FILE=\"$folder/offsim.vcd\" \
    tests/offsim/offsim_tb.sv "${files[@]}" --x-initial 0 +vcd_arrays "${ID_ARGS[@]}" > "$folder/sim.log" 2>&1
  local bench=$?
  summary "$folder/sim.log" $bench
  bench=$?

  [ -f "$folder/offsim.vcd" ] || fail "offsim: no signal dump"
  python3 scripts/check_unknowns.py "$folder/offsim.vcd" --scope offsim_tb.dut \
    --window offsim_tb.check_window --ports "$SLICE_OUTPUTS" --strict "${check[@]}" > "$folder/unknowns.log" 2>&1
  local unknowns=$?
  grep -E '^(UNKNOWN|unknown check|[0-9]+ passed)' "$folder/unknowns.log" | tail -30

  local bench_line
  local check_line
  bench_line=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$folder/sim.log" | tail -1)
  check_line=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$folder/unknowns.log" | tail -1)
  echo "offsim $mode: bench ${bench_line:-no result}; always-on flops ${check_line:-no result}"
  [ $bench -eq 0 ] && [ $unknowns -eq 0 ]
}

run_fourstate() {
  local mode=$1
  local folder=$BUILD/fourstate_$mode
  local files
  local defines=()
  mkdir -p "$folder"
  if [ "$mode" = rtl ]; then
    files=("${RTL_FILES[@]}")
  else
    need_netlists "$NETLIST_TOP" "$NETLIST_SLICE"
    cell_models
    files=("$NETLIST_TOP" "$NETLIST_SLICE" tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv
           "${NETLIST_CELLS[@]}")
    defines=(-nospecify)
  fi
  $POPPY --top fourstate_tb -I tests/offsim "${defines[@]}" tests/fourstate/fourstate_tb.sv \
    "${files[@]}" "${ID_ARGS[@]}" "${RESET_ARGS[@]}" > "$folder/sim.log" 2>&1
  summary "$folder/sim.log" $?
}

run_bistsim() {
  local mode=$1
  local folder=$BUILD/bistsim_$mode
  local files
  local defines=()
  mkdir -p "$folder"
  if [ "$mode" = rtl ]; then
    files=("${RTL_FILES[@]}")
  else
    need_netlists "$NETLIST_TOP" "$NETLIST_SLICE"
    cell_models
    files=("$NETLIST_TOP" "$NETLIST_SLICE" tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv
           "${NETLIST_CELLS[@]}")
    defines=(-nospecify)
  fi
  local stuck=tests/cases/bistsim_stuck_bit.f
  [ "$mode" = rtl ] || stuck=tests/cases/bistsim_stuck_bit_netlist.f

  # Clean SRAMs, then one stuck cell that BIST_STATUS must report
  $POPPY --top bistsim_tb -I tests/offsim "${defines[@]}" tests/bistsim/bistsim_tb.sv \
    "${files[@]}" > "$folder/sim.log" 2>&1
  summary "$folder/sim.log" $?
  local clean=$?
  $POPPY --top bistsim_tb -I tests/offsim "${defines[@]}" -f "$stuck" tests/bistsim/bistsim_tb.sv \
    "${files[@]}" > "$folder/stuck.log" 2>&1
  summary "$folder/stuck.log" $?
  local reported=$?
  [ $clean -eq 0 ] && [ $reported -eq 0 ]
}

run_scansim() {
  local level=$1
  local folder=$BUILD/scansim_$level
  local files
  local defines=()
  mkdir -p "$folder"

  # Chains exist only in the stitched netlists, with their lengths in the chain reports
  if [ "$level" = rcm_slice ]; then
    [ -f "$NETLIST_SLICE" ] && [ -f "$CHAINS_SLICE" ] \
      || fail "scansim rcm_slice: no stitched netlist ($NETLIST_SLICE with $CHAINS_SLICE)"
    python3 scripts/scan_chain_lengths.py "$CHAINS_SLICE" "$folder/chains.txt" \
      || fail "scansim rcm_slice: chain report unreadable"
    files=("$NETLIST_SLICE")
    defines=(+define+SLICE_LEVEL)
  else
    [ -f "$NETLIST_TOP" ] && [ -f "$CHAINS_TOP" ] && [ -f "$NETLIST_SLICE" ] && [ -f "$CHAINS_SLICE" ] \
      || fail "scansim rcm_top: no stitched netlist ($NETLIST_TOP and $NETLIST_SLICE with $CHAINS_TOP and $CHAINS_SLICE)"
    python3 scripts/scan_chain_lengths.py "$CHAINS_TOP" "$CHAINS_SLICE" "$folder/chains.txt" \
      || fail "scansim rcm_top: chain reports unreadable"
    files=("$NETLIST_TOP" "$NETLIST_SLICE")
  fi
  cell_models
  $POPPY --top scansim_tb "${defines[@]}" -nospecify tests/scansim/scansim_tb.sv "${files[@]}" \
    tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv "${NETLIST_CELLS[@]}" \
    +chains="$folder/chains.txt" > "$folder/sim.log" 2>&1
  summary "$folder/sim.log" $?
}

# One run of the reset bench on a top netlist, in its own folder
reset_bench() {
  local folder=$1
  local top_netlist=$2
  shift 2
  mkdir -p "$folder"
  need_netlists "$top_netlist" "$NETLIST_SLICE"
  cell_models
  python3 tests/fourstate_reset/reset_nets.py "$top_netlist" "$NETLIST_SLICE" "$folder/reset_nets.svh" \
    > "$folder/nets.log" 2>&1 || { cat "$folder/nets.log"; fail "reset: clamp outputs of $top_netlist not found"; }
  sed 's/^\(\s*module\s\+\)rcm_slice\b/\1rcm_slice_core/' "$NETLIST_SLICE" > "$folder/rcm_slice_core.v"
  $POPPY --top fourstate_reset_tb -I tests/offsim -I "$folder" -nospecify "$@" \
    tests/fourstate_reset/fourstate_reset_tb.sv "$top_netlist" "$folder/rcm_slice_core.v" \
    tests/fourstate_reset/rcm_slice_supply.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv \
    "${NETLIST_CELLS[@]}" > "$folder/sim.log" 2>&1
}

# The three reset checks on NETLIST_TOP, and their bad cases, which must fail at their own check
run_reset() {
  local folder=$BUILD/reset
  local wrong=0
  mkdir -p "$folder"

  reset_bench "$folder/checks" "$NETLIST_TOP"
  summary "$folder/checks/sim.log" $?
  local checks=$?
  grep -E '^(PASS|FAIL) ' "$folder/checks/sim.log"

  bad_case() {
    local name=$1
    local check=$2
    local netlist=$3
    shift 3
    reset_bench "$folder/$name" "$netlist" "$@"
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $check " "$folder/$name/sim.log"; then
      echo "case $name: failed as expected ($(grep -m1 "^FAIL $check " "$folder/$name/sim.log" | cut -c1-160))"
    else
      echo "case $name: expected to fail at $check, did not (see $folder/$name/sim.log)"
      wrong=$((wrong + 1))
    fi
  }

  bad_case reset_before_eco power_on_clamps_closed "$NETLIST_TOP_BEFORE" -f tests/cases/fourstate_reset_before_eco.f
  bad_case reset_two_edges stopped_release_after_edges "$NETLIST_TOP" -f tests/cases/fourstate_reset_two_edges.f
  bad_case reset_late_capture phase0_nothing_survives "$NETLIST_TOP" -f tests/cases/fourstate_reset_late_capture.f

  echo "reset: checks $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$folder/checks/sim.log" | tail -1); $wrong bad cases wrong"
  [ $checks -eq 0 ] && [ $wrong -eq 0 ]
}

# Revision A1's reset checks. On NETLIST_TOP (A1): release 1.1's checks, A1's three cases, and
# release 1.1's release after two edges and short reset, which A1 passes. On NETLIST_TOP_BEFORE (A0)
# each of A1's cases must fail at its own check. Each case runs alone from power-on.
run_reset_a1() {
  local folder=$BUILD/reset_a1
  local failures=0
  local wrong=0
  mkdir -p "$folder"

  good_run() {
    local name=$1
    shift
    local start=$SECONDS
    reset_bench "$folder/$name" "$NETLIST_TOP" "$@"
    summary "$folder/$name/sim.log" $? > "$folder/$name/summary.log"
    local status=$?
    grep -E '^(PASS|FAIL) ' "$folder/$name/sim.log"
    echo "run $name: $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$folder/$name/sim.log" | tail -1) in $((SECONDS - start)) s"
    if [ $status -ne 0 ]; then
      grep -v '^FAIL ' "$folder/$name/summary.log"
      failures=$((failures + 1))
    fi
  }

  a1_bad_case() {
    local name=$1
    local check=$2
    shift 2
    local start=$SECONDS
    reset_bench "$folder/$name" "$NETLIST_TOP_BEFORE" "$@"
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $check " "$folder/$name/sim.log"; then
      echo "case $name: failed as expected in $((SECONDS - start)) s ($(grep -m1 "^FAIL $check " "$folder/$name/sim.log" | cut -c1-200))"
    else
      echo "case $name: expected to fail at $check, did not (see $folder/$name/sim.log)"
      wrong=$((wrong + 1))
    fi
  }

  # The clamp checks leave out the time step of rst_n's fall, in which A1's reset passes the
  # synchronizer's asynchronous pins (the bench's SETTLE_AT_FALL)
  local settle=+define+SETTLE_AT_FALL
  good_run checks $settle
  good_run stopped_clock $settle -f tests/cases/fourstate_reset_a1_stopped_clock.f
  good_run min_pulse $settle -f tests/cases/fourstate_reset_a1_min_pulse.f
  good_run one_edge $settle -f tests/cases/fourstate_reset_a1_one_edge.f
  good_run two_edges $settle -f tests/cases/fourstate_reset_a1_two_edges.f
  good_run short_reset $settle -f tests/cases/fourstate_reset_a1_short_reset.f

  a1_bad_case stopped_clock_on_a0 a1_stopped_clock_release $settle -f tests/cases/fourstate_reset_a1_stopped_clock.f
  a1_bad_case min_pulse_on_a0 a1_min_pulse $settle -f tests/cases/fourstate_reset_a1_min_pulse.f
  a1_bad_case one_edge_on_a0 a1_release_one_edge $settle -f tests/cases/fourstate_reset_a1_one_edge.f

  echo "reset_a1: $((6 - failures)) of 6 runs on $NETLIST_TOP passed; $wrong of 3 cases on $NETLIST_TOP_BEFORE wrong"
  [ $failures -eq 0 ] && [ $wrong -eq 0 ]
}

# Bad inputs must fail and their good twins pass
run_cases() {
  local folder=$BUILD/cases
  local wrong=0
  mkdir -p "$folder"

  expect() {
    local wanted=$1
    local name=$2
    shift 2
    "$@" > "$folder/$name.log" 2>&1
    local status=$?
    if { [ "$wanted" = fail ] && [ $status -ne 0 ]; } || { [ "$wanted" = pass ] && [ $status -eq 0 ]; }; then
      echo "case $name: ${wanted}ed as expected"
    else
      echo "case $name: expected to $wanted, did not (see $folder/$name.log)"
      wrong=$((wrong + 1))
    fi
  }

  expect fail offsim_leaky_clamp \
    env BUILD="$folder/leaky" RTL_CLAMP=tests/cases/offsim_leaky_clamp.sv "$0" offsim-leaky
  expect fail fourstate_no_reset \
    $POPPY --top fourstate_tb -I tests/offsim -f tests/cases/fourstate_no_reset.f \
    tests/fourstate/fourstate_tb.sv "${RTL_FILES[@]}"
  expect fail fourstate_request_unmasked \
    env BUILD="$folder/unmasked" RTL_POWER_SEQ=tests/cases/fourstate_request_unmasked.sv \
    "$0" fourstate-unmasked
  grep -q '^FAIL request_low_at_power_on' "$folder/fourstate_request_unmasked.log" \
    || { echo "case fourstate_request_unmasked: no failure at power-on"; wrong=$((wrong + 1)); }
  expect fail bistsim_stuck_bit_unexpected \
    $POPPY --top bistsim_tb -I tests/offsim -f tests/cases/bistsim_stuck_bit.f -U EXPECT_FAIL \
    tests/bistsim/bistsim_tb.sv "${RTL_FILES[@]}"
  expect pass scansim_good_chains \
    $POPPY --top scansim_tb +define+SLICE_LEVEL tests/scansim/scansim_tb.sv \
    tests/cases/scansim_slice_chains.sv +chains=tests/cases/scansim_chains.txt
  expect fail scansim_broken_chain \
    $POPPY --top scansim_tb +define+SLICE_LEVEL +define+BROKEN_CHAIN tests/scansim/scansim_tb.sv \
    tests/cases/scansim_slice_chains.sv +chains=tests/cases/scansim_chains.txt
  expect fail scansim_wrong_length \
    $POPPY --top scansim_tb +define+SLICE_LEVEL tests/scansim/scansim_tb.sv \
    tests/cases/scansim_slice_chains.sv +chains=tests/cases/scansim_chains_wrong_length.txt
  expect fail scansim_no_netlist \
    env NETLIST_SLICE="$folder/none.v" CHAINS_SLICE="$folder/none.txt" BUILD="$folder/none" \
    "$0" scansim rcm_slice

  [ $wrong -eq 0 ]
}

case "${1:-}" in
  offsim)
    run_offsim "${2:-rtl}"
    ;;
  offsim-leaky)
    RTL_FILES=("${RTL_FILES[@]/rtl\/top\/rcm_iso_clamp.sv/$RTL_CLAMP}")
    run_offsim rtl
    ;;
  fourstate)
    run_fourstate "${2:-rtl}"
    ;;
  fourstate-unmasked)
    RTL_FILES=("${RTL_FILES[@]/rtl\/top\/rcm_power_seq.sv/$RTL_POWER_SEQ}")
    run_fourstate rtl
    ;;
  bistsim)
    run_bistsim "${2:-rtl}"
    ;;
  scansim)
    run_scansim "${2:-rcm_top}"
    ;;
  reset)
    run_reset
    ;;
  reset_a1)
    run_reset_a1
    ;;
  cases)
    run_cases
    ;;
  all)
    failures=0
    for run in "offsim rtl" "fourstate rtl" "bistsim rtl" "scansim rcm_slice" "scansim rcm_top" "cases"; do
      echo "== $run"
      "$0" $run || failures=$((failures + 1))
    done
    echo "$((6 - failures)) passed, $failures failed"
    [ $failures -eq 0 ]
    ;;
  *)
    echo "usage: $0 offsim|fourstate|bistsim [rtl|netlist] | scansim rcm_slice|rcm_top | reset | reset_a1 | cases | all"
    exit 2
    ;;
esac
