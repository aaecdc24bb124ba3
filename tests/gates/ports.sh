#!/usr/bin/env bash
# AHB port trace against release 4.0, cycle for cycle, over several testbench runs

# The reference is the SHA-256 of each run's AHB trace from release 4.0's RTL in port_traces.sha256. With REF set to
# a commit, the reference RTL is traced from git instead, and WRITE_HASHES=1 then writes that file anew. A copy of
# the AHB slave whose COMMIT reads 0 while the send still crosses to the core must give a different trace in one
# run at least.
set -u
cd "$(dirname "$0")/../.."
source tools/sim.sh

ref=${REF:-}
hashes=tests/gates/port_traces.sha256
out=build/gates/ports
runs=(
  "+test=workload +period_ns=0.75"
  "+test=directed +cases=back_to_back,config_bits,depth_limit,planar,reset_refusals,single_octant,split_cascade,tile_bounds,tile_end_analysis,wide_spread,zero_spread +period_ns=0.75"
  "+test=random +seed=1 +period_ns=0.75"
  "+test=resets,reset_sets,reset_hold,unmapped,unmapped_resets +seed=1 +period_ns=0.75"
  "+test=handshake +seed=1 +period_ns=0.75"
  "+test=bank_rates,lane_ports +period_ns=0.75"
)
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out/reference" "$out/design" "$out/mutant"

# take the reference RTL from git, or the reference hashes from the file, and make the early COMMIT copy
if [ -n "$ref" ]; then
  if ! git archive "$ref" rtl | tar -x -C "$out/reference"; then
    echo "ports: FAIL (no RTL at $ref)"
    exit 1
  fi
  source_name="reference RTL from $ref"
else
  if [ "$(grep -c '^run[0-9]* [0-9a-f]\{64\}$' "$hashes" 2>/dev/null)" -ne ${#runs[@]} ]; then
    echo "ports: FAIL ($hashes does not hold a hash for each of the ${#runs[@]} runs)"
    exit 1
  fi
  source_name="reference hashes of $(grep -m 1 '^# from' "$hashes" | cut -c 8-)"
fi
mkdir -p "$out/mutant/rtl"
cp rtl/*.sv "$out/mutant/rtl/"
sed -i 's/REG_COMMIT: read_value = 32'"'"'(progress_next);/REG_COMMIT: read_value = 32'"'"'(send_wanted_next);/' "$out/mutant/rtl/omb_ahb_slave.sv"
if [ "$(grep -c 'REG_COMMIT: read_value = 32'"'"'(send_wanted_next);' "$out/mutant/rtl/omb_ahb_slave.sv")" -ne 1 ]; then
  echo "ports: FAIL (could not make the early COMMIT copy of the AHB slave)"
  exit 1
fi
echo "ports: $source_name, the RTL as it stands, and the early COMMIT copy"
if [ "${WRITE_HASHES:-0}" = 1 ]; then
  if [ -z "$ref" ]; then
    echo "ports: FAIL (WRITE_HASHES needs REF)"
    exit 1
  fi
  {
    echo "# Port trace hashes, written by tests/gates/ports.sh with REF=$ref WRITE_HASHES=1"
    echo "# from release 4.0's RTL (commit $ref)"
  } > "$hashes"
fi

# trace one RTL tree over one run
trace() {
  local tree="$1" log="$2" file="$3" run="$4"
  local files=("$tree/omb_pkg.sv" $(ls "$tree"/*.sv | grep -v '/omb_pkg.sv$') sim/*.sv tb/omb_tb_pkg.sv
               tb/worsted_omb_tb.sv tests/gates/trace_tb.sv)
  # shellcheck disable=SC2086
  sim_unit_seed "$log" trace_tb 1 "${files[@]}" $run +trace="$file"
  local rc=$?
  [ $rc -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'ERROR\|BENCH FAIL' "$log" && [ -s "$file" ]
}

passed=0
failed=0
mutant_seen=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  echo "ports: run $index, $run"
  if [ -n "$ref" ]; then
    if ! trace "$out/reference/rtl" "$out/reference/run$index.log" "$out/reference/run$index.trace" "$run"; then
      failed=$((failed + 1))
      echo "FAIL  run $index: the reference run failed, see $out/reference/run$index.log"
      continue
    fi
    expected=$(sha256sum < "$out/reference/run$index.trace" | cut -d ' ' -f 1)
    if [ "${WRITE_HASHES:-0}" = 1 ]; then
      echo "run$index $expected" >> "$hashes"
    fi
  else
    expected=$(awk -v run="run$index" '$1 == run { print $2 }' "$hashes")
  fi
  if ! trace rtl "$out/design/run$index.log" "$out/design/run$index.trace" "$run"; then
    failed=$((failed + 1))
    echo "FAIL  run $index: the design run failed, see $out/design/run$index.log"
    continue
  fi
  lines=$(wc -l < "$out/design/run$index.trace")
  if [ "$(sha256sum < "$out/design/run$index.trace" | cut -d ' ' -f 1)" = "$expected" ]; then
    passed=$((passed + 1))
    echo "pass  run $index: $lines trace lines the same"
  else
    failed=$((failed + 1))
    echo "FAIL  run $index: the trace differs from the reference"
    if [ -n "$ref" ]; then
      diff "$out/reference/run$index.trace" "$out/design/run$index.trace" | head -n 4 | sed 's/^/    /'
    fi
  fi
  trace "$out/mutant/rtl" "$out/mutant/run$index.log" "$out/mutant/run$index.trace" "$run"
  if [ "$(sha256sum < "$out/mutant/run$index.trace" | cut -d ' ' -f 1)" != "$expected" ]; then
    mutant_seen=$((mutant_seen + 1))
    echo "      early COMMIT copy differs: $(grep -c '^BENCH PASS' "$out/mutant/run$index.log") bench pass"
  fi
done

if [ $mutant_seen -gt 0 ]; then
  passed=$((passed + 1))
  echo "pass  early COMMIT copy differs in $mutant_seen of ${#runs[@]} runs"
else
  failed=$((failed + 1))
  echo "FAIL  early COMMIT copy gives the reference trace in every run"
fi
echo "ports: took $(( $(date +%s) - start )) s, $passed passed, $failed failed"
[ $failed -eq 0 ]
