#!/usr/bin/env bash
# Zero-write test of the split allocator, on the RTL and on a changed copy

# The test must pass on rtl/omb_split_alloc.sv and fail on the changed copy. With no words the change is that of
# mutant 109 of release 2.1's draw; OLD NEW give another, where OLD must occur once in the file.
set -uo pipefail
cd "$(dirname "$0")/../.."
source tools/sim.sh

old=${1:-"all_zeroed = all_zeroed && done_count_q[bank] == 2'd2;"}
new=${2:-"all_zeroed = all_zeroed && (done_count_q[bank] == 2'd2 || bank == 2);"}
out=${SPLIT_ZERO_DIR:-build/split_zero}
mkdir -p "$out/changed"
sources=(rtl/omb_pkg.sv rtl/omb_clock_gate.sv sim/ICGx[1-4]_ASAP7_75t_L.sv rtl/omb_maintenance.sv rtl/omb_moment_slice.sv
         tests/split_zero/split_zero_tb.sv)

verdict=PASS
echo "split_zero: the RTL"
sim_unit_seed "$out/original.log" split_zero_tb 1 "${sources[@]}" rtl/omb_split_alloc.sv
grep '^split_zero' "$out/original.log"
if ! grep -q '^split_zero: PASS' "$out/original.log"; then
  echo "split_zero: the RTL does not pass"
  verdict=FAIL
fi

# write the changed copy
if python3 - "$old" "$new" "$out/changed" <<'PY'
import sys
old, new, out = sys.argv[1:4]
text = open("rtl/omb_split_alloc.sv").read()
if text.count(old) != 1:
    sys.exit(f"split_zero: the text to change occurs {text.count(old)} times in rtl/omb_split_alloc.sv, not once")
open(f"{out}/omb_split_alloc.sv", "w").write(text.replace(old, new))
PY
then
  echo "split_zero: the changed copy"
  diff rtl/omb_split_alloc.sv "$out/changed/omb_split_alloc.sv" | grep '^[<>]'
  sim_unit_seed "$out/changed.log" split_zero_tb 1 "${sources[@]}" "$out/changed/omb_split_alloc.sv"
  grep '^split_zero' "$out/changed.log"
  if ! grep -q '^split_zero: FAIL' "$out/changed.log"; then
    echo "split_zero: the changed copy is not caught"
    verdict=FAIL
  fi
else
  verdict=FAIL
fi

echo "split_zero: $verdict"
[ "$verdict" = PASS ]
