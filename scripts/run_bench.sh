#!/bin/bash
# Builds the top-level bench once into build/bench and runs every test of it
set -u
cd "$(dirname "$0")/.."

threads=4
out=build/bench
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
runs=(
  "+test=workload"
  "+test=hits"
  "+test=swaps"
  "+test=latency"
  "+test=resets"
  "+test=power"
  "+test=ordering"
  "+test=bist"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=cfg"
)
mkdir -p "$out"

# Kit cells that the RTL instantiates and tb/models does not model come from the kit's Verilog
cells=()
for name in $(grep -rhoE '\b[A-Za-z0-9]+_ASAP7_75t_[RLS]+\b' rtl | sort -u); do
  if ! grep -qE "module[[:space:]]+$name\b" tb/models/*.sv; then
    file=$(grep -lE "module[[:space:]]+$name\b" "$kit_cells"/*.v 2>/dev/null | head -1)
    if [ -z "$file" ]; then
      echo "no model for kit cell $name"
      exit 1
    fi
    cells+=("$file")
  fi
done
mapfile -t cells < <(printf '%s\n' "${cells[@]}" | sort -u | sed '/^$/d')

if ! verilator --binary --timing -j "$threads" -Wno-fatal --top-module rcm_tb -Mdir "$out" -o rcm_tb \
    tb/models/*.sv "${cells[@]}" rtl/rcm_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/*.sv \
    > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "bench build failed, see $out/build.log"
  exit 1
fi

passed=0
failed=0
total_seconds=0
for run in "${runs[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  timeout 120 "$out/rcm_tb" $run +period_ns=0.833 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-24s %6.1f s  %s\n' "$verdict" "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'run time %.1f s\n' "$total_seconds"

# Deliberate bench faults: each run must fail
faults=(
  "+test=workload +inject=descriptor"
  "+test=hits +inject=producer"
  "+test=latency +inject=closed"
  "+test=power +inject=discard"
)
for run in "${faults[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  timeout 120 "$out/rcm_tb" $run +period_ns=0.833 > "$log" 2>&1
  if grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS %-24s caught: %s\n' "$name" "$(grep -m1 '^ERROR' "$log" | cut -c1-90)"
    passed=$((passed + 1))
  else
    printf 'FAIL %-24s not caught\n' "$name"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
