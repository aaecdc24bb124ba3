#!/usr/bin/env bash
# Pointer bank gates opened by the lanes alone, without the maintenance term: the testbench must fail

set -u
cd "$(dirname "$0")/../.."
source tests/gates/lib.sh

out=build/gates/ptr_gate_no_maintenance
run="+test=directed +cases=split_cascade +period_ns=0.75"
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out"

# the run must pass on the RTL as it stands
echo "ptr_gate_no_maintenance: running $run on the RTL"
run_copy "$out/design.log" rtl omb_ptr_xbar.sv "$run"
if ! run_passed "$out/design.log" $?; then
  echo "ptr_gate_no_maintenance: FAIL (the RTL fails the run, see $out/design.log)"
  exit 1
fi

# drop the maintenance term from every bank's gate enable
echo "ptr_gate_no_maintenance: making the copy of omb_ptr_xbar.sv"
if ! make_copy "$out/copy" omb_ptr_xbar.sv "bank_gate = {PTR_BANKS{mnt_any}};" "bank_gate = '0;"; then
  echo "ptr_gate_no_maintenance: FAIL (no copy made)"
  exit 1
fi
diff rtl/omb_ptr_xbar.sv "$out/copy/omb_ptr_xbar.sv" | grep '^[<>]'

# run the testbench on it
echo "ptr_gate_no_maintenance: running $run on the copy"
run_copy "$out/run.log" "$out/copy" omb_ptr_xbar.sv "$run"
rc=$?
grep -m 3 'ERROR\|check failed\|BENCH FAIL' "$out/run.log" | sed 's/^/    /'
echo "ptr_gate_no_maintenance: gate assertion fired $(grep -c 'bank_clocked' "$out/run.log") times," \
     "testbench checks failed $(grep -c 'check failed' "$out/run.log") times"
echo "ptr_gate_no_maintenance: took $(( $(date +%s) - start )) s"
if run_passed "$out/run.log" "$rc"; then
  echo "ptr_gate_no_maintenance: FAIL (the broken copy passed)"
  exit 1
fi
if ! grep -q 'running test directed\|test directed' "$out/run.log"; then
  echo "ptr_gate_no_maintenance: FAIL (the run did not start, see $out/run.log)"
  exit 1
fi
echo "ptr_gate_no_maintenance: PASS (the broken copy fails)"
