#!/usr/bin/env bash
# Pointer read data taken a cycle late, in a lane and in the maintenance capture: the read-data assertion must fire

set -u
cd "$(dirname "$0")/../.."
source tests/gates/lib.sh

out=build/gates/read_late
run="+test=directed +cases=split_cascade +period_ns=0.75"
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out"
status=0

# the run must pass on the RTL as it stands
echo "read_late: running $run on the RTL"
run_copy "$out/design.log" rtl omb_lane.sv "$run"
if ! run_passed "$out/design.log" $?; then
  echo "read_late: FAIL (the RTL fails the run, see $out/design.log)"
  exit 1
fi

# Take each copy's read data on a load flag delayed by a flop, and expect the named assertion in its log.
check_copy() {
  local name="$1" file="$2" old="$3" new="$4" assertion="$5"
  echo "read_late: making the copy $name of $file"
  if ! make_copy "$out/$name" "$file" "$old" "$new"; then
    echo "read_late: no copy $name made"
    return 1
  fi
  diff "rtl/$file" "$out/$name/$file" | grep '^[<>]'
  echo "read_late: running $run on $name"
  run_copy "$out/$name.log" "$out/$name" "$file" "$run"
  local fired
  fired=$(grep -c "$assertion" "$out/$name.log")
  echo "read_late: $name: $assertion fired $fired times, testbench checks failed" \
       "$(grep -c 'check failed' "$out/$name.log") times"
  grep -m 2 -A 1 'ProcAssertFail' "$out/$name.log" | sed 's/^/    /'
  [ "$fired" -gt 0 ]
}

check_copy lane omb_lane.sv "  assign entry_load = rsp_valid;" \
  "  logic [PORTS-1:0] rsp_valid_late;
  always_ff @(posedge clk) rsp_valid_late <= rsp_valid;
  assign entry_load = rsp_valid_late;" entry_after_read || status=1

check_copy maintenance omb_maintenance.sv "  assign entry_load = ptr_mnt_rvalid;" \
  "  logic rvalid_late;
  always_ff @(posedge clk) rvalid_late <= ptr_mnt_rvalid;
  assign entry_load = rvalid_late;" entry_after_read || status=1

echo "read_late: took $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
  echo "read_late: PASS (the assertion fires on both copies)"
else
  echo "read_late: FAIL"
fi
exit $status
