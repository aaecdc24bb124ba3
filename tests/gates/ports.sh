#!/usr/bin/env bash
# Port trace of the gated RTL against the RTL before gating, cycle for cycle, over several testbench runs

# REF names the commit of the RTL before gating. A copy of the lane that offers a refused port 1 point a cycle
# late must give a different trace in one run at least, although it passes the testbench.
set -u
cd "$(dirname "$0")/../.."
source tools/sim.sh

ref=${REF:-b58b21a}
out=build/gates/ports
runs=(
  "+test=workload +period_ns=0.8333"
  "+test=directed +cases=back_to_back,depth_limit,planar,reset_refusals,single_octant,split_cascade,tile_bounds,tile_end_analysis,wide_spread,zero_spread +period_ns=0.8333"
  "+test=random +seed=1 +period_ns=0.8333"
  "+test=resets,reset_sets,reset_hold,unmapped,unmapped_resets +seed=1 +period_ns=0.8333"
  "+test=handshake +seed=1 +period_ns=0.8333"
  "+test=bank_rates,lane_ports +period_ns=0.8333"
)
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out/reference" "$out/design" "$out/mutant"

# take the reference RTL from git, and make the late re-offer copy of the lane
if ! git archive "$ref" rtl | tar -x -C "$out/reference"; then
  echo "ports: FAIL (no RTL at $ref)"
  exit 1
fi
mkdir -p "$out/mutant/rtl"
cp rtl/*.sv "$out/mutant/rtl/"
sed -i 's/|| (req_slot\[1\]\[i\] && !outcome\[1\]);/|| (req_slot[1][i] \&\& !outcome[1] \&\& i != 1);/' "$out/mutant/rtl/omb_lane.sv"
if [ "$(grep -c 'outcome\[1\] && i != 1' "$out/mutant/rtl/omb_lane.sv")" -ne 1 ]; then
  echo "ports: FAIL (could not make the late re-offer copy of the lane)"
  exit 1
fi
echo "ports: reference RTL from $ref, $(git rev-parse --short HEAD) as it stands, and the late re-offer copy"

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
  if ! trace "$out/reference/rtl" "$out/reference/run$index.log" "$out/reference/run$index.trace" "$run"; then
    failed=$((failed + 1))
    echo "FAIL  run $index: the reference run failed, see $out/reference/run$index.log"
    continue
  fi
  if ! trace rtl "$out/design/run$index.log" "$out/design/run$index.trace" "$run"; then
    failed=$((failed + 1))
    echo "FAIL  run $index: the design run failed, see $out/design/run$index.log"
    continue
  fi
  lines=$(wc -l < "$out/reference/run$index.trace")
  if cmp -s "$out/reference/run$index.trace" "$out/design/run$index.trace"; then
    passed=$((passed + 1))
    echo "pass  run $index: $lines trace lines the same"
  else
    failed=$((failed + 1))
    echo "FAIL  run $index: traces differ, first at"
    diff "$out/reference/run$index.trace" "$out/design/run$index.trace" | head -n 4 | sed 's/^/    /'
  fi
  trace "$out/mutant/rtl" "$out/mutant/run$index.log" "$out/mutant/run$index.trace" "$run"
  if ! cmp -s "$out/reference/run$index.trace" "$out/mutant/run$index.trace"; then
    mutant_seen=$((mutant_seen + 1))
    echo "      late re-offer copy differs: $(grep -c '^BENCH PASS' "$out/mutant/run$index.log") bench pass," \
         "first at $(diff "$out/reference/run$index.trace" "$out/mutant/run$index.trace" | grep -m 1 '^>' | cut -c 3-40)"
  fi
done

if [ $mutant_seen -gt 0 ]; then
  passed=$((passed + 1))
  echo "pass  late re-offer copy differs in $mutant_seen of ${#runs[@]} runs"
else
  failed=$((failed + 1))
  echo "FAIL  late re-offer copy gives the reference trace in every run"
fi
echo "ports: took $(( $(date +%s) - start )) s, $passed passed, $failed failed"
[ $failed -eq 0 ]
