#!/usr/bin/env bash
# Unit bench run

set -u
cd "$(dirname "$0")/../.."
source tools/sim.sh

# take BENCH [--rtl DIR] [--netlist FILE] [--out DIR]
bench="$1"
shift
rtl=rtl
netlist=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) echo "$bench: unknown option $1"; echo "$bench FAIL"; exit 1 ;;
  esac
done

top="${bench}_tb"
stimulus="tests/$bench/stimulus/$bench"
common=(+incdir+tests/unit_common "tests/$bench/$top.sv")

# check that the committed stimulus is the generator's
mkdir -p build/units
fresh=$(mktemp -d build/units/stimulus.XXXXXX)
python3 "tests/$bench/make_stimulus.py" --out "$fresh" > /dev/null
if ! diff -rq --exclude=.gitattributes "$fresh" "tests/$bench/stimulus" > /dev/null; then
  echo "$bench: tests/$bench/stimulus differs from what make_stimulus.py writes, run it again"
  rm -rf "$fresh"
  echo "$bench FAIL"
  exit 1
fi
rm -rf "$fresh"

if [ -z "$netlist" ]; then
  out=${out:-build/units/$bench/rtl}
  mkdir -p "$out"
  sources=("$rtl/omb_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/omb_pkg.sv$') sim/*.sv)
  echo "$bench: RTL from $rtl/, log in $out/sim.log"
  start=$(date +%s)
  sim_unit_seed "$out/sim.log" "$top" 1 "${sources[@]}" "${common[@]}" +stimulus="$stimulus"
  status=$?
else
  out=${out:-build/units/$bench/netlist}
  mkdir -p "$out/cells"
  if [ ! -f "$netlist" ]; then
    echo "$bench: no netlist at $netlist"
    echo "$bench FAIL"
    exit 1
  fi
  mapfile -t cells < <(python3 tests/unit_common/cell_models.py --out "$out/cells")
  echo "$bench: netlist $netlist with ${#cells[@]} cell model files, scan_en and test_mode at 0, log in $out/sim.log"
  start=$(date +%s)
  bash tools/sim_gate.sh "$top" 2 +define+NETLIST "$netlist" sim/*.sv "${cells[@]}" "${common[@]}" \
    +stimulus="$stimulus" > "$out/sim.log" 2>&1
  status=$?
fi

grep "^$bench: " "$out/sim.log" | grep -v ' ERROR at ' | tail -n 12
grep -m 5 ' ERROR at ' "$out/sim.log"
echo "$bench: simulation exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -eq 0 ] && [ "$(tail -n 1 <(grep -E "^$bench (PASS|FAIL)$" "$out/sim.log"))" = "$bench PASS" ]; then
  echo "$bench PASS"
else
  echo "$bench FAIL"
  exit 1
fi
