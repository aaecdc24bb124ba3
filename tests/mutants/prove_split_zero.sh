#!/usr/bin/env bash
# Zero-write proof of the split allocator

# With no words the change is that of mutant 109 of the sign-off draw; OLD NEW give another change, where the
# text OLD must occur once in rtl/omb_split_alloc.sv. The original and the changed allocator must both be proved
# against split_zero_check.sv. Only two completed proofs, and for mutant 109 a reached early publish, exit 0.
set -euo pipefail
cd "$(dirname "$0")/../.."

mutant_109="all_zeroed = all_zeroed && done_count_q[bank] == 2'd2;"
old=${1:-"$mutant_109"}
new=${2:-"all_zeroed = all_zeroed && (done_count_q[bank] == 2'd2 || bank == 2);"}
out=${MUTANT_PROOF_DIR:-build/mutant_proof/split_zero}
depth=${MUTANT_PROOF_DEPTH:-14}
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
open(f"{out}/omb_moment_slice.sv", "w").write(slice_text)
PY
echo "prove_split_zero: change in rtl/omb_split_alloc.sv"
diff "$out/original/omb_split_alloc.sv" "$out/changed/omb_split_alloc.sv" | grep '^[<>]' || true

sources="omb_pkg.sv omb_split_alloc.sv omb_maintenance.sv omb_moment_slice.sv split_zero_check.sv"
cat > "$out/proof.sby" <<SBY
[tasks]
original prove
changed prove
reach cover

[options]
prove: mode prove
prove: depth $depth
cover: mode cover
cover: depth 24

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
reach: $out/changed/omb_split_alloc.sv
SBY

# run the two proofs and the cover
tasks="original changed"
if [ $# -eq 0 ]; then
  tasks="$tasks reach"
fi
echo "prove_split_zero: tasks $tasks, depth $depth"
status=0
(cd "$out" && timeout 1800 sby -f -j "$jobs" --prefix proof proof.sby $tasks > sby.log 2>&1) || status=$?
grep -E '\] summary:|\] DONE' "$out/sby.log" || true
echo "prove_split_zero: sby exit $status, log in $out/sby.log"

verdict=PASS
for task in original changed; do
  if ! grep -q "\[proof_$task\] DONE (PASS, rc=0)" "$out/sby.log"; then
    echo "prove_split_zero: the $task allocator is not proved"
    verdict=FAIL
  fi
done
if [[ " $tasks " == *" reach "* ]] && ! grep -q '\[proof_reach\] DONE (PASS, rc=0)' "$out/sby.log"; then
  echo "prove_split_zero: the early publish of mutant 109 was not reached"
  verdict=FAIL
fi
if [ "$status" -ne 0 ]; then
  verdict=FAIL
fi
echo "prove_split_zero: $verdict"
[ "$verdict" = PASS ]
