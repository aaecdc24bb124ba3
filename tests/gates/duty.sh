#!/usr/bin/env bash
# Duty of the pointer bank, lane and queue clock gates over the workload window, against the cycles they must pass

set -u
cd "$(dirname "$0")/../.."
source tools/sim.sh

out=build/gates/duty
run="+test=workload +period_ns=0.75"
start=$(date +%s)
mkdir -p "$out"
rm -f "$out/run.log"

echo "duty: running $run"
files=(rtl/omb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/omb_pkg.sv$') sim/*.sv tb/omb_tb_pkg.sv tb/worsted_omb_tb.sv
       tests/gates/gates_tb.sv)
# shellcheck disable=SC2086
sim_unit_seed "$out/run.log" gates_tb 1 "${files[@]}" $run
rc=$?
grep '^DUTY ' "$out/run.log" | sed 's/^DUTY /    /'
echo "duty: took $(( $(date +%s) - start )) s"
if [ $rc -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log" || grep -q 'ERROR\|BENCH FAIL' "$out/run.log"; then
  echo "duty: FAIL (the run failed, see $out/run.log)"
  exit 1
fi
if [ "$(grep -c '^DUTY .* %' "$out/run.log")" -ne 16 ]; then
  echo "duty: FAIL (not every duty was reported)"
  exit 1
fi
echo "duty: PASS"
