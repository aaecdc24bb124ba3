#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

netlist=${1:?usage: tools/eqcheck.sh NETLIST [WORK_DIR]}
work=${2:-build/ci/eqcheck}
platform=build/platform/asap7
stages=${EQCHECK_STAGES:-build/worsted_omb/stages}
design=${EQCHECK_DESIGN:-design.json}
threads=${EQCHECK_THREADS:-${NUM_CORES:-4}}
wall=${EQCHECK_WALL:-600}

if [ ! -s "$netlist" ]; then
  echo "eqcheck: netlist $netlist is missing or empty"
  exit 1
fi

# The checker refuses paths through a symbolic link and inputs in its own folder, so work in the
# real folder with the inputs one level below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/synth" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

# libraries of synthesis: slow corner in three Vt flavours, SRAM views last
lib_dir=$(realpath "$platform/lib/NLDM")
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_128x64.lib")

# write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference from the RTL of $design"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top worsted_omb "${lib_args[@]}" --remove-port scan_out --ignore-assertions --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "eqcheck: the reference could not be written"
  exit 1
}

# copy the netlist with scan_out turned into an inner wire
echo "eqcheck: copying $netlist without the scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
open_paren = text.index("(")
ports = [port.strip() for port in text[open_paren + 1:header_end].split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no scan_out port")
ports.remove("scan_out")
text = text[:open_paren + 1] + ",\n    ".join(ports) + text[header_end:]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no declaration of scan_out")
open(sys.argv[2], "w").write(text)
EOF

# Guide the search with the inner stages of synthesis. Where the flow kept none, synthesize again
# with them, which gives the same netlist. EQCHECK_STAGES may name several folders: a metal-only ECO's
# netlist is the release's with a patch, so the release's stages and the patched RTL's both serve.
read -r -a stage_dirs <<< "$stages"
hints=()
if [ -d "${stage_dirs[0]}" ]; then
  for index in "${!stage_dirs[@]}"; do
    dir=${stage_dirs[$index]}
    if [ ! -d "$dir" ]; then
      echo "eqcheck: no stages in $dir"
      exit 1
    fi
    name=stages$([ "$index" -gt 0 ] && echo "_$index" || true)
    echo "eqcheck: hints from $dir"
    cp -r "$dir" "$work/in/$name"
    hints+=("'in/$name'")
  done
else
  hints=("'in/stages'")
  echo "eqcheck: synthesizing again to keep the stages"
  mkdir -p "$work/synth"
  sed 's#^synthesize .*#& -stages $out_dir/stages#' tools/synth.tcl > "$work/synth/synth.tcl"
  NUM_CORES=$threads gatesyn "$work/synth/synth.tcl" "$work/synth" "$platform" build/worsted_omb/layout.sdc "${rtl[@]}" \
    > "$work/synth/synth.log" 2>&1 || {
    tail -20 "$work/synth/synth.log"
    echo "eqcheck: synthesis with stages failed"
    exit 1
  }
  if [ ! -d "$work/synth/stages" ]; then
    echo "eqcheck: synthesis kept no stages"
    exit 1
  fi
  mv "$work/synth/stages" "$work/in/stages"
fi

# fill in the job
liberty=$(printf "'%s', " "${libs[@]}")
hint_list=$(IFS=,; echo "${hints[*]}")
sed -e "s#@LIBERTY@#${liberty%, }#" -e "s#@HINTS@#${hint_list//,/, }#" \
  -e "s#@THREADS@#$threads#" -e "s#@WALL@#$wall#" "$root/tools/eqcheck.yaml" > "$work/job.yaml"

# run in the real folder
echo "eqcheck: proving $netlist against the RTL, at most $wall s on $threads threads"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict|NOT VERIFIED|VERIFIED|diagnosis' "$work/run.log" | cut -c1-400 | tail -12 || true
echo "eqcheck: exit $status after $seconds s, log in $work/run.log"
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL"
  exit 1
fi
echo "eqcheck: PASS"
