#!/usr/bin/env bash
# Lane check on the design and on a lane that re-offers a refused port 1 point a cycle late

set -u
cd "$(dirname "$0")/../.."
source tools/sim.sh

out=build/lane_check
runs=("+test=workload +period_ns=0.75" "+test=random +seed=1 +period_ns=0.75")
mkdir -p "$out/design" "$out/mutant"
rm -f "$out"/design/* "$out"/mutant/*

# make the mutant: slot 1 refused on port 1 waits a cycle before it is offered again
sed 's/|| (req_slot\[1\]\[i\] && !outcome\[1\]);/|| (req_slot[1][i] \&\& !outcome[1] \&\& i != 1);/' \
  rtl/omb_lane.sv > "$out/mutant/omb_lane.sv"
if [ "$(grep -c 'outcome\[1\] && i != 1' "$out/mutant/omb_lane.sv")" -ne 1 ]; then
  echo "lane check: could not place the late re-offer in $out/mutant/omb_lane.sv"
  echo "LANE CHECK FAIL"
  exit 1
fi

common=(sim/*.sv tb/omb_tb_pkg.sv tb/worsted_omb_tb.sv tests/lanes/lane_ref.sv tests/lanes/lane_check_tb.sv)
design_files=(rtl/omb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/omb_pkg.sv$') "${common[@]}")
mutant_files=(rtl/omb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/omb_pkg.sv$' | grep -v '^rtl/omb_lane.sv$')
              "$out/mutant/omb_lane.sv" "${common[@]}")

passed=0
failed=0
caught_runs=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))

  # the design must pass the testbench and match the reference lane
  log="$out/design/run$index.log"
  echo "lane check: design, $run"
  # shellcheck disable=SC2086
  sim_unit_seed "$log" lane_check_tb 1 "${design_files[@]}" $run
  rc=$?
  if [ $rc -eq 0 ] && ! grep -q 'Error\|BENCH FAIL' "$log" && grep -q '^BENCH PASS' "$log"; then
    passed=$((passed + 1))
    echo "pass  design  $run"
  else
    failed=$((failed + 1))
    echo "FAIL  design  $run  exit $rc  $(grep -m 1 'Error\|BENCH FAIL' "$log")"
  fi

  # the mutant runs too, and one run at least must show a lane mismatch
  log="$out/mutant/run$index.log"
  echo "lane check: mutant, $run"
  # shellcheck disable=SC2086
  sim_unit_seed "$log" lane_check_tb 1 "${mutant_files[@]}" $run
  caught=$(grep -m 1 'lane [0-9]* at' "$log")
  if [ -n "$caught" ]; then
    caught_runs=$((caught_runs + 1))
    echo "      mutant caught: $caught"
  else
    echo "      mutant not caught in this run"
  fi
done

if [ $caught_runs -gt 0 ]; then
  passed=$((passed + 1))
  echo "pass  mutant  caught in $caught_runs of ${#runs[@]} runs"
else
  failed=$((failed + 1))
  echo "FAIL  mutant  caught in no run"
fi

echo "$passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  echo "LANE CHECK PASS"
else
  echo "LANE CHECK FAIL"
  exit 1
fi
