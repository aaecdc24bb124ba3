#!/usr/bin/env bash
# Forwarding test of the moment slice, on the RTL and on changed copies

# The test must pass on rtl/omb_moment_slice.sv and fail on every changed copy. With no words the changes are those
# of survivors 30, 93 and 102 of the sign-off draw, the last two written for the gated write-back register; OLD NEW give one other change, where OLD must occur once in the
# file.
set -uo pipefail
cd "$(dirname "$0")/../.."
source tools/sim.sh

out=${MUTANT_PROOF_DIR:-build/mutant_proof/forward_port}
mkdir -p "$out"
sources=(rtl/omb_pkg.sv rtl/omb_clock_gate.sv sim/ICGx*.sv sim/fakeram_256x128.sv tests/mutants/forward_port_tb.sv)

if [ $# -eq 2 ]; then
  olds=("$1")
  news=("$2")
else
  olds=("(!rd_valid && !fetch_valid && !add_valid && wb_match);"
        "    wb_row <= add_row;"
        "    .enable(add_valid),")
  news=("(!rd_valid && !fetch_valid && 1'b0 && wb_match);"
        "    wb_row <= wb_row;"
        "    .enable(1'b1),")
fi

verdict=PASS
echo "forward_port: the RTL"
sim_unit_seed "$out/original.log" forward_port_tb 1 "${sources[@]}" rtl/omb_moment_slice.sv
grep '^forward_port' "$out/original.log"
if ! grep -q '^forward_port: PASS' "$out/original.log"; then
  echo "forward_port: the RTL does not pass"
  verdict=FAIL
fi

for index in "${!olds[@]}"; do
  copy="$out/changed_$index"
  mkdir -p "$copy"
  if ! python3 - "${olds[$index]}" "${news[$index]}" "$copy" <<'PY'
import sys
old, new, out = sys.argv[1:4]
text = open("rtl/omb_moment_slice.sv").read()
if text.count(old) != 1:
    sys.exit(f"forward_port: the text to change occurs {text.count(old)} times in rtl/omb_moment_slice.sv, not once")
open(f"{out}/omb_moment_slice.sv", "w").write(text.replace(old, new))
PY
  then
    verdict=FAIL
    continue
  fi
  echo "forward_port: changed copy $index"
  diff rtl/omb_moment_slice.sv "$copy/omb_moment_slice.sv" | grep '^[<>]'
  sim_unit_seed "$copy/sim.log" forward_port_tb 1 "${sources[@]}" "$copy/omb_moment_slice.sv"
  grep '^forward_port' "$copy/sim.log"
  if ! grep -q '^forward_port: FAIL' "$copy/sim.log"; then
    echo "forward_port: changed copy $index is not caught"
    verdict=FAIL
  fi
done

echo "forward_port: $verdict"
[ "$verdict" = PASS ]
