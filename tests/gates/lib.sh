# Broken copies of one RTL file run with the testbench

source tools/sim.sh

# Copy rtl/FILE into DIR with one change made by a Python replacement, which must match exactly once
make_copy() {
  local dir="$1" file="$2" old="$3" new="$4"
  mkdir -p "$dir"
  python3 - "rtl/$file" "$dir/$file" "$old" "$new" <<'PY'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"the text to change occurs {text.count(old)} times in {source}, not once")
open(target, "w").write(text.replace(old, new))
PY
}

# Run the testbench on the RTL with rtl/FILE taken from DIR, RUN giving its plusargs; the log goes to LOG.
# With DIR given as rtl the RTL runs as it stands.
run_copy() {
  local log="$1" dir="$2" file="$3" run="$4"
  local files=(rtl/omb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/omb_pkg.sv$' | grep -v "^rtl/$file\$")
               "$dir/$file" sim/*.sv tb/omb_tb_pkg.sv tb/worsted_omb_tb.sv)
  # shellcheck disable=SC2086
  sim_unit_seed "$log" worsted_omb_tb 1 "${files[@]}" $run
}

# Say whether a log shows a passing run
run_passed() {
  local log="$1" rc="$2"
  [ "$rc" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'ERROR\|Error\|BENCH FAIL' "$log"
}
