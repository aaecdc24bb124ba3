#!/usr/bin/env bash
# Unit bench on a broken copy of the RTL

set -u
cd "$(dirname "$0")/../.."

# take BENCH NAME FILE SED_EXPRESSION, and exit 0 only when the bench fails on the copy

bench="$1"
name="$2"
file="$3"
expression="$4"
work="build/units/$bench/broken_$name"

# copy the RTL and break it
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i -e "$expression" "$work/rtl/$file"
if cmp -s "rtl/$file" "$work/rtl/$file"; then
  echo "$bench: the fault $name did not change rtl/$file"
  echo "$bench broken copy $name: NOT BROKEN"
  exit 1
fi
echo "$bench: fault $name in $file:"
diff "rtl/$file" "$work/rtl/$file" | sed -n 's/^[<>] /  /p'

# run the bench, which must fail
bash "tests/$bench/run.sh" --rtl "$work/rtl" --out "$work" > "$work/run.log" 2>&1
status=$?
tail -n 4 "$work/run.log"
if [ "$status" -ne 0 ] && tail -n 1 "$work/run.log" | grep -q "^$bench FAIL$"; then
  echo "$bench broken copy $name: caught"
  exit 0
fi
echo "$bench broken copy $name: NOT CAUGHT"
exit 1
