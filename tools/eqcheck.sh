#!/usr/bin/env bash
set -euo pipefail

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs copied one level below.
root=$(pwd)
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT RVT SLVT; do
  libs+=("$nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
         "$nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
         "$nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
         "$nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
         "$nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
libs+=("$nldm/fakeram_256x64.lib")
for view in $EQUIV_MACRO_LIBS; do
  libs+=("$(realpath "$view")")
done

# REFERENCE
# Scan outputs are taken off both sides, since the RTL ties them low and the stitched netlist
# drives them from the chains.
options=(--top "$EQUIV_TOP" --threads "$EQUIV_THREADS" -I "$root/rtl")
for lib in "${libs[@]}"; do
  options+=(--lib "$lib")
done
for module in $EQUIV_BLACKBOXES; do
  options+=(--blackbox "$module")
done
for port in $EQUIV_REMOVE_PORTS; do
  options+=(--remove-port "$port")
done
sources=()
for file in $EQUIV_FILES; do
  sources+=("$root/$file")
done
gatesyn ref "${options[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"
touch "$work/in/ref.v.boxes"

# CANDIDATE
python3 - "$EQUIV_NETLIST" "$work/in/net.v" $EQUIV_REMOVE_PORTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("eqcheck.sh: no module header in " + source)
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"eqcheck.sh: {source} has no port {port}")
    names.remove(port)
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck.sh: no output declaration of {port}")
start, end = header.span(1)
text = text[:start] + ", ".join(names) + text[end:]
open(target, "w").write(text)
EOF
cp -r "$EQUIV_STAGES" "$work/in/stages"

# JOB
# The reference's x, undriven nets and full cases are listed. The job keeps golden_x free, which
# makes the netlist agree whatever such an x holds, unless EQUIV_GOLDEN_X asks for dont_care.
golden_x=${EQUIV_GOLDEN_X:-free}
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  echo "eqcheck.sh: the reference leaves values open at:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"
fi
clocks=$(echo $EQUIV_CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
constants=$(for pair in $EQUIV_CONSTANTS; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done | sed 's/, $//')
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {$constants}"
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    # With several clocks the pulse guard cannot follow the crossings, so glitches and crossings
    # are left to the crossings check of sign-off.
    echo "control_rule: off"
  fi
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 2 is no answer, and a real fault can end that way too.
cd "$work"
eqcheck --config job.yaml
