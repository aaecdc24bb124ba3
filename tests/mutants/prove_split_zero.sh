#!/usr/bin/env bash
# Zero-write proof of the split allocator

# With no words the change is that of mutant 109 of the sign-off draw, which must be caught. OLD NEW give another
# change, where the text OLD must occur once in rtl/omb_split_alloc.sv, and a third word, safe (the default) or
# caught, the outcome it must have. The original allocator must always be proved. A safe change must be proved
# too, and a caught change must fail an assertion of split_zero_check.sv in the bounded check.
set -euo pipefail
cd "$(dirname "$0")/../.."

mutant_109="all_zeroed = all_zeroed && done_count_q[bank] == 2'd2;"
old=${1:-"$mutant_109"}
new=${2:-"all_zeroed = all_zeroed && (done_count_q[bank] == 2'd2 || bank == 2);"}
if [ $# -eq 0 ]; then
  expect=caught
else
  expect=${3:-safe}
fi
if [ "$expect" != safe ] && [ "$expect" != caught ]; then
  echo "prove_split_zero: the outcome must be safe or caught, not $expect"
  echo "prove_split_zero: FAIL"
  exit 1
fi
out=${MUTANT_PROOF_DIR:-build/mutant_proof/split_zero}
depth=${MUTANT_PROOF_DEPTH:-14}
bmc_depth=${MUTANT_BMC_DEPTH:-24}
jobs=${MUTANT_PROOF_JOBS:-4}

for tool in sby yosys yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove_split_zero: $tool is not installed"
    echo "prove_split_zero: FAIL"
    exit 1
  fi
done

mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out"/proof_* "$out/proof.sby" "$out/original" "$out/changed" "$out/omb_moment_slice.sv"
mkdir -p "$out/original" "$out/changed"

# write the two allocators and the slice without its concurrent assertion
python3 - "$old" "$new" "$out" <<'PY'
import re
import sys
old, new, out = sys.argv[1:4]
text = open("rtl/omb_split_alloc.sv").read()
if text.count(old) != 1:
    sys.exit(f"prove_split_zero: the text to change occurs {text.count(old)} times in rtl/omb_split_alloc.sv, not once")
open(f"{out}/original/omb_split_alloc.sv", "w").write(text)
open(f"{out}/changed/omb_split_alloc.sv", "w").write(text.replace(old, new))
slice_text = open("rtl/omb_moment_slice.sv").read()
slice_text, count = re.subn(r"\n  // Zero writes only reach rows[^\n]*\n[^\n]*\n  zero_row_free : assert property \(.*?\);\n",
                            "\n", slice_text, flags=re.S)
if count != 1:
    sys.exit("prove_split_zero: no assertion zero_row_free in rtl/omb_moment_slice.sv")

# Replace each clock gate of the slice by a load enable, since the proof has one clock. Every gate's enable
# comes from flops of clk, so its latch holds the value of the cycle and the gated flops load exactly
# when it is high, with scan_en at 0.
gate = re.compile(r"\n  omb_clock_gate #\([^;]*?\) (\w+) \((.*?)\);\n", re.S)
gates = 0
for match in list(gate.finditer(slice_text)):
    ports = dict(re.findall(r"\.(\w+)\(([^()]*(?:\([^()]*\))?[^()]*)\)", match.group(2)))
    if ports.get("clk") != "clk" or ports.get("test_enable") != "scan_en" or "enable" not in ports or "gclk" not in ports:
        sys.exit(f"prove_split_zero: clock gate {match.group(1)} of the slice does not take clk and scan_en")
    slice_text = slice_text.replace(match.group(0), "\n")
    slice_text, uses = re.subn(rf"always_ff @\(posedge {ports['gclk']}\) begin",
                               f"always_ff @(posedge clk) if ({ports['enable']}) begin", slice_text)
    if uses == 0:
        sys.exit(f"prove_split_zero: no flops behind clock gate {match.group(1)} of the slice")
    gates += 1
if "omb_clock_gate" in slice_text or re.search(r"@\((posedge|negedge) (?!clk\))", slice_text):
    sys.exit("prove_split_zero: the slice has a clock other than clk that the proof cannot map")
print(f"prove_split_zero: {gates} clock gates of the slice taken as load enables")
open(f"{out}/omb_moment_slice.sv", "w").write(slice_text)
PY
echo "prove_split_zero: change in rtl/omb_split_alloc.sv, which must be $expect"
diff "$out/original/omb_split_alloc.sv" "$out/changed/omb_split_alloc.sv" | grep '^[<>]' || true

sources="omb_pkg.sv omb_split_alloc.sv omb_maintenance.sv omb_moment_slice.sv split_zero_check.sv"
cat > "$out/proof.sby" <<SBY
[tasks]
original prove
changed prove
catch bmc

[options]
prove: mode prove
prove: depth $depth
bmc: mode bmc
bmc: depth $bmc_depth

[engines]
smtbmc yices

[script]
read_slang $sources --top omb_split_zero_check
prep -top omb_split_zero_check

[files]
$PWD/rtl/omb_pkg.sv
$PWD/rtl/omb_maintenance.sv
$out/omb_moment_slice.sv
$PWD/tests/mutants/split_zero_check.sv
original: $out/original/omb_split_alloc.sv
changed: $out/changed/omb_split_alloc.sv
catch: $out/changed/omb_split_alloc.sv
SBY

# prove the original, and prove or catch the change
if [ "$expect" = safe ]; then
  tasks="original changed"
else
  tasks="original catch"
fi
echo "prove_split_zero: tasks $tasks, induction depth $depth, bounded depth $bmc_depth"
status=0
(cd "$out" && timeout 600 sby -f -j "$jobs" --prefix proof proof.sby $tasks > sby.log 2>&1) || status=$?
grep -E '\] summary: +(successful|failed|reached)|\] DONE' "$out/sby.log" || true
echo "prove_split_zero: sby exit $status, log in $out/sby.log"

# name the end of one task
result() {
  grep -o "\[proof_$1\] DONE (.*)" "$out/sby.log" || echo "no result"
}

verdict=PASS
if ! grep -q '\[proof_original\] DONE (PASS, rc=0)' "$out/sby.log"; then
  echo "prove_split_zero: the original allocator is not proved ($(result original))"
  verdict=FAIL
fi

# A safe change passes like the original. A caught change must fail the bounded check on an assertion of the
# check, and sby then exits 2, the code of a failed task, and nothing else.
if [ "$expect" = safe ]; then
  if ! grep -q '\[proof_changed\] DONE (PASS, rc=0)' "$out/sby.log"; then
    echo "prove_split_zero: the changed allocator is not proved ($(result changed))"
    verdict=FAIL
  fi
  if [ "$status" -ne 0 ]; then
    verdict=FAIL
  fi
else
  if grep -q '\[proof_catch\] DONE (FAIL, rc=2)' "$out/sby.log" &&
     grep -q '\[proof_catch\] summary: *failed assertion .* at split_zero_check\.sv:' "$out/sby.log"; then
    # name the broken properties
    grep -oE '\[proof_catch\] summary: *failed assertion .* at split_zero_check\.sv:[0-9]+.* step [0-9]+' "$out/sby.log" |
      sed -E 's/.*split_zero_check\.sv:([0-9]+)\..* step ([0-9]+)/\1 \2/' | sort -u |
      while read -r line step; do
        echo "prove_split_zero: caught at step $step by line $line: $(sed -n "${line}p" tests/mutants/split_zero_check.sv | sed 's/^ *//')"
      done || true
    echo "prove_split_zero: trace in $out/proof_catch/engine_0/trace.vcd"
  else
    echo "prove_split_zero: the changed allocator is not caught within $bmc_depth steps ($(result catch))"
    verdict=FAIL
  fi
  if [ "$status" -ne 2 ]; then
    verdict=FAIL
  fi
fi

echo "prove_split_zero: $verdict"
[ "$verdict" = PASS ]
