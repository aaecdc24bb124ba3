#!/usr/bin/env bash
# Reset count assertion on a bad copy

set -u
cd "$(dirname "$0")/../.."

copy=${ASSERTION_BUILD:-build/assertions/reset_count}
label=full_refusals_reset

fail() {
  echo "run_reset_count: $1"
  echo "run_reset_count: FAIL"
  exit 1
}

# copy the sources, the bench and its cases
echo "run_reset_count: copying the sources into $copy"
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r rtl sim tb design.json "$copy/" || fail "copy failed"
cp -r tests/cases tests/run_bench.sh "$copy/tests/" || fail "copy failed"

# Keep the clear at tile start and drop it at core reset alone. The trailer then
# stays right, so only the assertion can see the fault.
echo "run_reset_count: taking full_refusals out of the core reset"
target="$copy/rtl/omb_tile_ctrl.sv"
sed -i "s/^      full_refusals <= '0;\$/      full_refusals <= tile_start ? '0 : full_refusals;/" "$target"
if [ "$(grep -c "full_refusals <= tile_start ? '0 : full_refusals;" "$target")" != 1 ] ||
   grep -q "full_refusals <= '0;" "$target"; then
  fail "the edit did not apply to $target"
fi
if ! grep -q "^  $label : assert property" "$target"; then
  fail "no assertion $label in rtl/omb_tile_ctrl.sv"
fi

# find the run that holds reset_refusals
run=$(python3 -c 'import json; print(next((r for r in json.load(open("design.json"))["bench"]["plusargs"] if "reset_refusals" in r), ""))')
[ -n "$run" ] || fail "no bench run in design.json holds reset_refusals"
echo "run_reset_count: running $run"

# run it on the copy
# shellcheck disable=SC2086
(cd "$copy" && BENCH_BUILD=bench bash tests/run_bench.sh $run)
status=$?

# the run must fail on the assertion
name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
log="$copy/bench/${name//[^A-Za-z0-9=,_.-]/_}.log"
[ -f "$log" ] || fail "no run log $log, so the bench did not run"
[ $status -ne 0 ] || fail "the run passed on the copy"
line=$(grep -m 1 "$label" "$log") || fail "the run failed, but $log does not name $label"
echo "run_reset_count: $line"
echo "run_reset_count: PASS"
