#!/bin/sh
# Eigen unit test in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${EIGEN_BUILD:-$root/build/eigen/sim}
mkdir -p "$work"

echo "building the eigen unit testbench in $work"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-UNUSEDPARAM --top-module omb_eigen_tb \
  -Mdir "$work" -o omb_eigen_tb \
  "$root/rtl/omb_pkg.sv" \
  "$root"/sim/ICG*.sv \
  "$root/rtl/omb_clock_gate.sv" \
  "$root/rtl/omb_eigen_mac.sv" \
  "$root/rtl/omb_eigen_normalize.sv" \
  "$root/rtl/omb_cordic.sv" \
  "$root/rtl/omb_eigen_sort.sv" \
  "$root/rtl/omb_eigen.sv" \
  "$root/tests/eigen/omb_eigen_tb.sv" > "$work/build.log"

echo "running"
"$work/omb_eigen_tb" +vectors="$root/tests/cases/eigen_vectors.hex" > "$work/run.log" || true
grep -v -e '^- ' -e ' passed, ' "$work/run.log" || true
summary=$(grep ' passed, ' "$work/run.log" || echo "0 passed, 1 failed")
echo "$summary"
case "$summary" in
  *" passed, 0 failed") ;;
  *) exit 1 ;;
esac
