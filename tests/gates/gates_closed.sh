#!/usr/bin/env bash
# Gates closed outside shift: no gate's test enable may be high while scan_en is low, and a copy whose moment add
# gate has its test enable tied high must fail

set -u
cd "$(dirname "$0")/../.."
source tests/gates/lib.sh

out=build/gates/gates_closed
run="+test=workload +period_ns=0.75"
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out"

# run the workload with the check bound into every gate
run_checked() {
  local log="$1" dir="$2" file="$3"
  local files=(rtl/omb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/omb_pkg.sv$' | grep -v "^rtl/$file\$")
               "$dir/$file" sim/*.sv tb/omb_tb_pkg.sv tb/worsted_omb_tb.sv tests/gates/gate_check.sv)
  # shellcheck disable=SC2086
  sim_unit_seed "$log" closed_tb 1 "${files[@]}" $run
}

echo "gates_closed: running $run on the RTL"
run_checked "$out/design.log" rtl omb_moment_slice.sv
if ! run_passed "$out/design.log" $?; then
  echo "gates_closed: FAIL (the RTL fails the run, see $out/design.log)"
  exit 1
fi

# tie the test enable of the moment slices' add gate high
echo "gates_closed: making the copy of omb_moment_slice.sv"
if ! python3 - "$out/copy" <<'PY'
import re
import sys
text = open("rtl/omb_moment_slice.sv").read()
block = re.search(r"u_gate_add \(.*?\);", text, re.S)
if block is None or block.group(0).count(".test_enable(scan_en)") != 1:
    sys.exit("no single test enable in the add gate")
changed = text[:block.start()] + block.group(0).replace(".test_enable(scan_en)", ".test_enable(1'b1)") + text[block.end():]
import os
os.makedirs(sys.argv[1], exist_ok=True)
open(os.path.join(sys.argv[1], "omb_moment_slice.sv"), "w").write(changed)
PY
then
  echo "gates_closed: FAIL (no copy made)"
  exit 1
fi
diff rtl/omb_moment_slice.sv "$out/copy/omb_moment_slice.sv" | grep '^[<>]'

echo "gates_closed: running $run on the copy"
run_checked "$out/copy.log" "$out/copy" omb_moment_slice.sv
rc=$?
if run_passed "$out/copy.log" $rc; then
  echo "gates_closed: FAIL (the copy with the add gate always open passes)"
  exit 1
fi
echo "gates_closed: the copy fails: $(grep -m 1 -i 'test_enable_low\|error' "$out/copy.log" | cut -c 1-120)"
echo "gates_closed: took $(( $(date +%s) - start )) s"
echo "gates_closed: PASS"
