#!/bin/bash
# ============================================================================
# eqcheck.sh
# Placed netlist against the RTL with eqcheck
# ============================================================================

set -euo pipefail

level=$1
level_dir=$2
rtl=$3
libs=$4
blackboxes=$5

root=$(pwd)
clocks="clk, sample_clk"
resets="rst_n: 0, sample_rst_n: 0"
if [ "$level" = velour_corr ]; then
  clocks="clk, sample_clk, pclk"
  resets="rst_n: 0, sample_rst_n: 0, presetn: 0"
fi

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$level_dir")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that stitching drives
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

# Placed netlist with the scan outputs turned into plain wires
python3 - "$level_dir/place/${level}_placed.v" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + ';' + body)
PYTHON

cp -r "$level_dir/synth/stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" -e "s|@RESETS@|$resets|" \
  "$root/tools/eqcheck_job.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
