# Simulator invocations for the project's own four-state runs

# Run one testbench over the RTL and macro models from unknown start values
sim_four_state() {
  local out="$1" bench="$2" top="$3"
  local files=(rtl/omb_pkg.sv $(ls rtl/*.sv | grep -v omb_pkg.sv) sim/*.sv "$bench")
  poppy sim --top "$top" --threads 2 "${files[@]}" 2>&1 | tee "$out/sim.log"
  return "${PIPESTATUS[0]}"
}

# Run a unit testbench on one simulation thread with a fixed seed, its log in a file
sim_unit_seed() {
  local log="$1" top="$2" seed="$3"
  shift 3
  poppy sim --top "$top" --seed "$seed" --threads 1 --build-threads 1 --timescale 1ns/1ps "$@" > "$log" 2>&1
}
