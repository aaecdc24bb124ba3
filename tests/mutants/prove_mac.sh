#!/usr/bin/env bash
# Mutant proof of the multiply-accumulate

# With no words the change is that of mutant 11 of the sign-off draw; OLD NEW give another change, where the
# text OLD must occur once in rtl/omb_eigen_mac.sv. Only a completed proof exits 0.
set -euo pipefail
cd "$(dirname "$0")/../.."

old=${1:-"two <= (digits_next[2] & ~digits_next[1] & ~digits_next[0])"}
new=${2:-"two <= (digits_next[2] & ~digits_next[1] & 1'b1)"}
out=${MUTANT_PROOF_DIR:-build/mutant_proof/eigen_mac}
depth=${MUTANT_PROOF_DEPTH:-4}

for tool in sby yosys yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove_mac: $tool is not installed"
    echo "prove_mac: FAIL"
    exit 1
  fi
done

mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/proof" "$out/proof.sby" "$out/gold.sv" "$out/changed.sv"

# the original and the changed copy, each under its own module name
python3 - "$old" "$new" "$out" <<'PY'
import sys
old, new, out = sys.argv[1:4]
text = open("rtl/omb_eigen_mac.sv").read()
if text.count(old) != 1:
    sys.exit(f"prove_mac: the text to change occurs {text.count(old)} times in rtl/omb_eigen_mac.sv, not once")
if text.count("module omb_eigen_mac\n") != 1:
    sys.exit("prove_mac: no module omb_eigen_mac in rtl/omb_eigen_mac.sv")
open(f"{out}/gold.sv", "w").write(text.replace("module omb_eigen_mac\n", "module omb_eigen_mac_gold\n"))
changed = text.replace(old, new).replace("module omb_eigen_mac\n", "module omb_eigen_mac_changed\n")
open(f"{out}/changed.sv", "w").write(changed)
PY
echo "prove_mac: change in rtl/omb_eigen_mac.sv"
diff <(sed 's/^module omb_eigen_mac_gold$/module omb_eigen_mac/' "$out/gold.sv") \
  <(sed 's/^module omb_eigen_mac_changed$/module omb_eigen_mac/' "$out/changed.sv") | grep '^[<>]' || true

cat > "$out/proof.sby" <<SBY
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang omb_pkg.sv gold.sv changed.sv eigen_mac_miter.sv --top omb_eigen_mac_miter
prep -top omb_eigen_mac_miter

[files]
$PWD/rtl/omb_pkg.sv
$out/gold.sv
$out/changed.sv
$PWD/tests/mutants/eigen_mac_miter.sv
SBY

status=0
(cd "$out" && timeout 600 sby -f proof.sby > sby.log 2>&1) || status=$?
grep -E 'summary:|DONE' "$out/sby.log" || true
echo "prove_mac: sby exit $status, log in $out/sby.log"
if [ "$status" -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$out/sby.log"; then
  echo "prove_mac: FAIL"
  exit 1
fi
echo "prove_mac: PASS"
