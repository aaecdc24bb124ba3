#!/usr/bin/env bash
# Staging gate without its reset term, on the four-state reset bench

# Exit 0 when the bench fails on the broken copy, 1 when it passes there, and 2 when the copy
# cannot be made or a run does not finish with a verdict.
set -u
cd "$(dirname "$0")/../.."

work=build/gates/control_no_reset
target=rtl/omb_ahb_slave.sv
good_enable='.enable(write_q || hrst),'
bad_enable='.enable(write_q),'

give_up() {
  echo "control_no_reset: $1"
  echo "control_no_reset: FAIL (no verdict)"
  exit 2
}

# copy the RTL, the cell models and the bench
make_copy() {
  local copy="$1"
  rm -rf "$copy"
  mkdir -p "$copy/tests" "$copy/tools"
  cp -r rtl sim "$copy/" && cp tools/sim.sh "$copy/tools/" && cp -r tests/xprop "$copy/tests/"
}

# run the bench in a copy and keep its log
run_bench() {
  local copy="$1"
  (cd "$copy" && bash tests/xprop/run.sh) > "$copy/run.log" 2>&1
  echo $?
}

# read the fault count from a finished run
faults_of() {
  sed -n 's/^xprop: [0-9]* cycles checked, \([0-9]*\) faults.*/\1/p' "$1/run.log" | tail -n 1
}

start=$(date +%s)
[ "$(grep -cF "$good_enable" "$target")" -eq 1 ] || give_up "the staging gate enable is not found once in $target"

# run the unchanged copy, which must pass
echo "control_no_reset: running the bench on an unchanged copy"
make_copy "$work/unchanged" || give_up "could not copy the sources into $work/unchanged"
status=$(run_bench "$work/unchanged")
faults=$(faults_of "$work/unchanged")
[ -n "$faults" ] || give_up "the unchanged copy gave no fault count, see $work/unchanged/run.log"
if [ "$status" -ne 0 ] || [ "$faults" -ne 0 ] || ! grep -q '^XPROP PASS' "$work/unchanged/run.log"; then
  give_up "the unchanged copy fails (exit $status, $faults faults), see $work/unchanged/run.log"
fi
echo "control_no_reset: unchanged copy passes, 0 faults"

# drop hrst from the enable of the staging registers
echo "control_no_reset: removing hrst from the staging gate enable"
make_copy "$work/broken" || give_up "could not copy the sources into $work/broken"
sed -i "s/\.enable(write_q || hrst),/.enable(write_q),/" "$work/broken/$target"
[ "$(grep -cF "$bad_enable" "$work/broken/$target")" -eq 1 ] || give_up "the edit did not apply to $work/broken/$target"
[ "$(diff "$target" "$work/broken/$target" | grep -c '^[<>]')" -eq 2 ] || give_up "the edit changed more than one line"
diff "$target" "$work/broken/$target" | sed -n 's/^[<>] /  /p'

# run the broken copy, which must fail on unknown or stuck outputs
echo "control_no_reset: running the bench on the broken copy"
status=$(run_bench "$work/broken")
faults=$(faults_of "$work/broken")
[ -n "$faults" ] || give_up "the broken copy gave no fault count, see $work/broken/run.log"
grep -m 3 '^unknown\|never rose' "$work/broken/run.log" | sed 's/^/  /'
echo "control_no_reset: broken copy exit $status, $faults faults, $(( $(date +%s) - start )) s in all"
if [ "$status" -ne 0 ] && [ "$faults" -gt 0 ] && grep -q 'XPROP FAIL' "$work/broken/run.log"; then
  echo "control_no_reset: PASS (the bench fails on the broken copy)"
  exit 0
fi
echo "control_no_reset: FAIL (the bench passes on the broken copy)"
exit 1
