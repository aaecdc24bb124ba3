#!/usr/bin/env bash
# Configuration crossing bench under resets

set -u
cd "$(dirname "$0")/../.."
source tools/sim.sh

out=build/cdc
bench=tests/cdc/omb_cfg_cdc_tb.sv
top=omb_cfg_cdc_tb
seeds=(1 2 3 4 5)
jobs_max=4

plusargs=(+both_resets)

mkdir -p "$out/design" "$out/mutant" "$out/nested" "$out/late_clear" "$out/in_reset_clear"
rm -f "$out"/design/* "$out"/mutant/* "$out"/nested/* "$out"/late_clear/* "$out"/in_reset_clear/*

# make the mutant, whose held set returns to the reset values in hrst
awk '{ print }
     /cfg_data <= staging;/ { armed = 1; next }
     armed && /^ *end$/ { print "    if (hrst) cfg_data <= CONFIG_RESET;"; armed = 0 }' \
  rtl/omb_ahb_slave.sv > "$out/mutant/omb_ahb_slave.sv"
if [ "$(grep -c 'if (hrst) cfg_data <= CONFIG_RESET;' "$out/mutant/omb_ahb_slave.sv")" -ne 1 ]; then
  echo "could not place the held-set reset in $out/mutant/omb_ahb_slave.sv"
  echo "CDC FAIL"
  exit 1
fi

# make the second mutant, sign-off's mutant 15 of release 5.1: the in-reset flag's set term stuck at 0, so the sticky
# core-reset bit sees the core reset only outside an AHB reset
sed -e 's/core_reset_in_hrst <= hrst \&\& (core_reset_in_hrst || core_rst_sync);/core_reset_in_hrst <= hrst \&\& 1'"'"'b0;/' \
  rtl/omb_ahb_slave.sv > "$out/nested/omb_ahb_slave.sv"
if [ "$(grep -c "core_reset_in_hrst <= hrst && 1'b0;" "$out/nested/omb_ahb_slave.sv")" -ne 1 ]; then
  echo "could not hold the in-reset flag's set term at 0 in $out/nested/omb_ahb_slave.sv"
  echo "CDC FAIL"
  exit 1
fi

# make the third mutant, release 5.1's form: the in-reset flag sets the sticky bit ahead of the write-1-to-clear
# term, so a write of 1 in the first transfer after hresetn is lost
mended='                                || ((core_reset_seen || core_reset_in_hrst) && !(write_status && hwdata\[0\]));'
sed -e "s/^$mended\$/                                || core_reset_in_hrst || (core_reset_seen \&\& !(write_status \&\& hwdata[0]));/" \
  rtl/omb_ahb_slave.sv > "$out/late_clear/omb_ahb_slave.sv"
if [ "$(grep -c 'core_rst_sync$' "$out/late_clear/omb_ahb_slave.sv")" -ne 1 ] \
   || [ "$(grep -c '|| core_reset_in_hrst || (core_reset_seen && !(write_status && hwdata\[0\]));' "$out/late_clear/omb_ahb_slave.sv")" -ne 1 ]; then
  echo "could not put back release 5.1's sticky-bit term in $out/late_clear/omb_ahb_slave.sv"
  echo "CDC FAIL"
  exit 1
fi

# make the fourth mutant, whose write of 1 also clears the bit while the AHB side still sees the core in reset
sed -e 's/^  assign core_reset_seen_next = core_rst_sync$/  assign core_reset_seen_next = (core_rst_sync/' \
    -e "s/^$mended\$/                                || core_reset_seen || core_reset_in_hrst) \&\& !(write_status \&\& hwdata[0]);/" \
  rtl/omb_ahb_slave.sv > "$out/in_reset_clear/omb_ahb_slave.sv"
if [ "$(grep -c '|| core_reset_seen || core_reset_in_hrst) && !(write_status && hwdata\[0\]);' "$out/in_reset_clear/omb_ahb_slave.sv")" -ne 1 ] \
   || [ "$(grep -c 'assign core_reset_seen_next = (core_rst_sync$' "$out/in_reset_clear/omb_ahb_slave.sv")" -ne 1 ]; then
  echo "could not let the write clear the bit in core reset in $out/in_reset_clear/omb_ahb_slave.sv"
  echo "CDC FAIL"
  exit 1
fi

design_files=(rtl/omb_pkg.sv rtl/omb_sync.sv rtl/omb_clock_gate.sv sim/ICGx*.sv rtl/omb_ahb_slave.sv rtl/omb_core_cfg.sv "$bench")
mutant_files=(rtl/omb_pkg.sv rtl/omb_sync.sv rtl/omb_clock_gate.sv sim/ICGx*.sv "$out/mutant/omb_ahb_slave.sv" rtl/omb_core_cfg.sv "$bench")
nested_files=(rtl/omb_pkg.sv rtl/omb_sync.sv rtl/omb_clock_gate.sv sim/ICGx*.sv "$out/nested/omb_ahb_slave.sv" rtl/omb_core_cfg.sv "$bench")
late_clear_files=(rtl/omb_pkg.sv rtl/omb_sync.sv rtl/omb_clock_gate.sv sim/ICGx*.sv "$out/late_clear/omb_ahb_slave.sv" rtl/omb_core_cfg.sv "$bench")
in_reset_clear_files=(rtl/omb_pkg.sv rtl/omb_sync.sv rtl/omb_clock_gate.sv sim/ICGx*.sv "$out/in_reset_clear/omb_ahb_slave.sv" rtl/omb_core_cfg.sv "$bench")

run_one() {
  local log="$1" seed="$2"
  shift 2
  sim_unit_seed "$log" "$top" "$seed" "$@"
  echo $? > "$log.rc"
}

# run every seed on the design and on the mutant
echo "cdc: ${#seeds[@]} seeds on the design and on four mutants, $jobs_max simulations at a time"
echo "cdc: with the sweeps of both resets together, of a core reset inside and across an AHB reset, and of a"
echo "cdc: write of 1 to STATUS in the first transfer after hresetn"
start=$(date +%s%N)
for seed in "${seeds[@]}"; do
  run_one "$out/design/seed$seed.log" "$seed" "${design_files[@]}" "${plusargs[@]}" &
  run_one "$out/mutant/seed$seed.log" "$seed" "${mutant_files[@]}" "${plusargs[@]}" &
  run_one "$out/nested/seed$seed.log" "$seed" "${nested_files[@]}" "${plusargs[@]}" &
  run_one "$out/late_clear/seed$seed.log" "$seed" "${late_clear_files[@]}" "${plusargs[@]}" &
  run_one "$out/in_reset_clear/seed$seed.log" "$seed" "${in_reset_clear_files[@]}" "${plusargs[@]}" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
done
wait

failure_pattern='mixed set at the core|held set moved|never in the staging|COMMIT reads|STATUS reads|core holds|handshake not idle|timeout'

# judge the design runs
passed=0
failed=0
for seed in "${seeds[@]}"; do
  log="$out/design/seed$seed.log"
  rc=$(cat "$log.rc" 2>/dev/null || echo missing)
  trials=$(grep -m 1 '^SUMMARY' "$log" | sed 's/^SUMMARY //')
  if [ "$rc" = 0 ] && grep -q '^CDC BENCH PASS' "$log"; then
    passed=$((passed + 1))
    printf 'pass  design  seed %s  %s\n' "$seed" "$trials"
  else
    failed=$((failed + 1))
    printf 'FAIL  design  seed %s  exit %s  %s\n' "$seed" "$rc" "$(grep -m 1 -E "$failure_pattern" "$log")"
  fi
done

# judge the mutant runs, which must report a mixed set or a moving held set
for seed in "${seeds[@]}"; do
  log="$out/mutant/seed$seed.log"
  rc=$(cat "$log.rc" 2>/dev/null || echo missing)
  caught=$(grep -m 1 -E 'mixed set at the core|held set moved' "$log")
  if [ "$rc" != 0 ] && [ "$rc" != missing ] && [ -n "$caught" ]; then
    passed=$((passed + 1))
    printf 'pass  mutant  seed %s  caught: %s\n' "$seed" "$(grep -m 1 '^SUMMARY.*mixed' "$log" | sed 's/^SUMMARY //')"
    printf '      %s\n' "$caught"
  else
    failed=$((failed + 1))
    printf 'FAIL  mutant  seed %s  not caught (exit %s)\n' "$seed" "$rc"
  fi
done

# judge the second mutant's runs, which must miss the core reset inside an AHB reset
for seed in "${seeds[@]}"; do
  log="$out/nested/seed$seed.log"
  rc=$(cat "$log.rc" 2>/dev/null || echo missing)
  caught=$(grep -m 1 -E '^SUMMARY [1-9][0-9]* of [0-9]+ first reads of STATUS after hresetn miss' "$log")
  if [ "$rc" != 0 ] && [ "$rc" != missing ] && [ -n "$caught" ]; then
    passed=$((passed + 1))
    printf 'pass  nested  seed %s  caught\n' "$seed"
    printf '      %s\n' "$caught"
  else
    failed=$((failed + 1))
    printf 'FAIL  nested  seed %s  not caught (exit %s)\n' "$seed" "$rc"
  fi
done

# judge the third and fourth mutants, which must lose the first write of 1 after hresetn, or take one
# while the core is in reset
judge_status_mutant() {
  local name="$1" pattern="$2" seed log rc caught
  for seed in "${seeds[@]}"; do
    log="$out/$name/seed$seed.log"
    rc=$(cat "$log.rc" 2>/dev/null || echo missing)
    caught=$(grep -m 1 -E "$pattern" "$log")
    if [ "$rc" != 0 ] && [ "$rc" != missing ] && [ -n "$caught" ]; then
      passed=$((passed + 1))
      printf 'pass  %s  seed %s  caught\n' "$name" "$seed"
      printf '      %s\n' "$caught"
    else
      failed=$((failed + 1))
      printf 'FAIL  %s  seed %s  not caught (exit %s)\n' "$name" "$seed" "$rc"
    fi
  done
}
judge_status_mutant late_clear '^SUMMARY [1-9][0-9]* of [0-9]+ first writes of 1 to STATUS after hresetn leave bit 0 set'
judge_status_mutant in_reset_clear '^SUMMARY [1-9][0-9]* of [0-9]+ writes of 1 to STATUS with the core in reset clear bit 0'

echo "all simulations took $(( ($(date +%s%N) - start) / 1000000 )) ms, logs in $out"
echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "CDC PASS"
else
  echo "CDC FAIL"
  exit 1
fi
