#!/usr/bin/env bash
# Worsted-OMB testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=0.75

default_runs=(
  "+test=workload +period_ns=0.75"
  "+test=directed +cases=back_to_back,config_bits,depth_limit,planar,reset_refusals,single_octant,split_cascade,tile_bounds,tile_end_analysis,wide_spread,zero_spread +period_ns=0.75"
  "+test=random +seed=1 +period_ns=0.75"
  "+test=random +seed=2 +period_ns=0.75"
  "+test=bank_rates,lane_ports +period_ns=0.75"
  "+test=saturation,directed +cases=full_refusal_limit +period_ns=0.75"
  "+test=crossings +period_ns=0.75"
  "+test=resets,reset_sets,reset_hold,unmapped,unmapped_resets +seed=1 +period_ns=0.75"
  "+test=handshake +seed=1 +period_ns=0.75"
  "+test=bank_pair,analysis_guard,random +seed=3 +period_ns=0.75"
  "+test=reset_discard,resets,reset_sets,reset_hold +seed=2 +period_ns=0.75"
  "+test=tile_start,handshake +seed=2 +period_ns=0.75"
)

# take the runs from design.json where it lists them
runs=()
if [ $# -gt 0 ]; then
  runs=("$*")
elif [ -f design.json ]; then
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${default_runs[@]}")
fi

# build
mkdir -p "$build"
sources=(rtl/omb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/omb_pkg.sv$') sim/*.sv tb/omb_tb_pkg.sv tb/worsted_omb_tb.sv)
echo "building the bench from ${#sources[@]} files into $build"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -j 3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --Mdir "$build/obj" --top-module worsted_omb_tb -o bench \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# run
passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_.-]/_}.log"
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - run_start) / 1000000 ))
  last=$(grep -v '^- \|^FIGURE \|^SIGNOFF ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'pass  %-50s %6d ms\n' "$name" "$milliseconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-50s %6d ms  %s\n' "$name" "$milliseconds" "$(grep -m 1 'check failed' "$log")"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done
echo "all runs took $(( ($(date +%s%N) - total_start) / 1000000 )) ms"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
