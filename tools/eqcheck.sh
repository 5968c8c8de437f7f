#!/bin/bash
# ============================================================================
# eqcheck.sh
# Placed or final netlist against the RTL or a netlist
# ============================================================================

set -euo pipefail

level=$1
level_dir=$2
rtl=$3
libs=$4
blackboxes=$5

root=$(pwd)

# A synthesized netlist may stand in for the RTL as the reference, and
# another netlist of the level for the placed one (an ECO's final netlist
# against its patched synthesis)
reference=${EQUIVALENCE_REFERENCE:-}
netlist=${EQUIVALENCE_NETLIST:-$level_dir/place/${level}_placed.v}

clocks="clk, sample_clk"
resets="rst_n: 0, sample_rst_n: 0"
if [ "$level" = velour_corr ]; then
  clocks="clk, sample_clk, pclk"
  resets="rst_n: 0, sample_rst_n: 0, presetn: 0"
fi

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "${EQUIVALENCE_WORK:-$level_dir/eqcheck}")
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that stitching drives.
# Against a netlist reference it gives the macros' boxes alone
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $blackboxes; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl

# Netlists with the scan outputs turned into plain wires, and without fill,
# which has no pins
strip_netlist() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', body, count=1)
body = re.sub(r'^\s*sg13g2_fill_\d+\s+\S+\s*\(\s*\)\s*;\n', '', body, flags=re.M)
open(sys.argv[2], 'w').write(head + ';' + body)
PYTHON
}
strip_netlist "$netlist" "$work/in/net.v"

cp -r "$level_dir/synth/stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" -e "s|@RESETS@|$resets|" \
  "$root/tools/eqcheck_job.yaml" > "$work/job.yaml"

# Against a netlist the reference holds library cells, not word cells
if [ -n "$reference" ]; then
  strip_netlist "$reference" "$work/in/golden.v"
  sed -i -e "s|'in/ref.v', 'in/ref.v.boxes'|'in/golden.v', 'in/ref.v.boxes'|" \
    -e 's|^coarse_cells: true|coarse_cells: false|' "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
