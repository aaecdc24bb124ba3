#!/usr/bin/env bash
# Forwarding test of the moment slice, on the RTL and on a changed copy

# The test must pass on rtl/omb_moment_slice.sv and fail on a copy with one change, by default that of survivor 26
# of the sign-off draw, which forwards from the write-back register only while the add stage holds the same row.
set -uo pipefail
cd "$(dirname "$0")/../.."
source tools/sim.sh

survivor_26="assign in_fwd = rd_match || (!rd_valid && add_match) || (!rd_valid && !add_valid && wb_match);"
old=${1:-"$survivor_26"}
new=${2:-"assign in_fwd = rd_match || (!rd_valid && add_match) || (!rd_valid && 1'b0 && wb_match);"}
out=${MUTANT_PROOF_DIR:-build/mutant_proof/forward_port}
mkdir -p "$out/changed"

python3 - "$old" "$new" "$out" <<'PY'
import sys
old, new, out = sys.argv[1:4]
text = open("rtl/omb_moment_slice.sv").read()
if text.count(old) != 1:
    sys.exit(f"forward_port: the text to change occurs {text.count(old)} times in rtl/omb_moment_slice.sv, not once")
open(f"{out}/changed/omb_moment_slice.sv", "w").write(text.replace(old, new))
PY
[ $? -eq 0 ] || { echo "forward_port: FAIL"; exit 1; }

verdict=PASS
echo "forward_port: the RTL"
sim_unit_seed "$out/original.log" forward_port_tb 1 rtl/omb_pkg.sv rtl/omb_moment_slice.sv sim/fakeram_256x128.sv \
  tests/mutants/forward_port_tb.sv
grep '^forward_port' "$out/original.log"
if ! grep -q '^forward_port: PASS' "$out/original.log"; then
  echo "forward_port: the RTL does not pass"
  verdict=FAIL
fi

echo "forward_port: the changed copy"
sim_unit_seed "$out/changed.log" forward_port_tb 1 rtl/omb_pkg.sv "$out/changed/omb_moment_slice.sv" \
  sim/fakeram_256x128.sv tests/mutants/forward_port_tb.sv
grep '^forward_port' "$out/changed.log"
if ! grep -q '^forward_port: FAIL' "$out/changed.log"; then
  echo "forward_port: the changed copy is not caught"
  verdict=FAIL
fi

echo "forward_port: $verdict"
[ "$verdict" = PASS ]
