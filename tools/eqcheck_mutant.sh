#!/bin/bash
# ============================================================================
# eqcheck_mutant.sh
# Mutated RTL against the design's RTL with eqcheck
# ============================================================================

set -euo pipefail

level=$1
patch_file=$2
out=$3
rtl=$4
libs=$5
lefs=$6
sdc=$7
blackboxes=${8:-}
threads=${THREADS:-4}
budget=${BUDGET_S:-1800}
# Further job keys, 'key: value' separated by ';', each replacing the
# template's line of that key or added to the job: constraints and search
# settings of a scope (tests/mutants/mutants.mk)
job_keys=${MUTANT_JOB_KEYS:-}
# Folder of the sources that the patch's paths start from, for patches on a
# release's patched copy (build/lp/src)
patch_root=${MUTANT_PATCH_ROOT:-.}

root=$(pwd)
clocks="clk, sample_clk"
resets="rst_n: 0, sample_rst_n: 0"
if [ "$level" = velour_corr ]; then
  clocks="clk, sample_clk, pclk"
  resets="rst_n: 0, sample_rst_n: 0, presetn: 0"
fi

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"

# Mutated copy of the sources
for file in $rtl; do
  mkdir -p "$work/mutant/$(dirname "$file")"
  cp "$file" "$work/mutant/$file"
done
patch -d "$work/mutant/$patch_root" -p1 --no-backup-if-mismatch < "$patch_file" > "$work/patch.log"
mutant_rtl=$(for file in $rtl; do printf '%s ' "$work/mutant/$file"; done)

# Reference from the design's RTL
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $blackboxes; do
  box_args+=(--blackbox "$box")
done
# Boxes that the partition gives parameters are named by them in both
# designs where several modules are boxes (the lean scope)
if [ "$(echo $blackboxes | wc -w)" -gt 1 ]; then
  box_args+=(--boxes-by-parameters)
fi
gatesyn ref --top "$level" "${lib_args[@]}" "${box_args[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl > "$work/ref.log" 2>&1

# The mutant, synthesized as the flow synthesizes the level
# read_rtl takes one black box an option, so several boxes are read ahead of
# tools/synth.tcl by a script of their own
synth_script=tools/synth.tcl
synth_boxes=$blackboxes
if [ "$(echo $blackboxes | wc -w)" -gt 1 ]; then
  synth_script=$work/synth_boxes.tcl
  synth_boxes=
  { echo "read_rtl -boxes_by_parameters"
    for box in $blackboxes; do echo "read_rtl -blackbox $box"; done
    echo "source $root/tools/synth.tcl"; } > "$synth_script"
fi
gatesyn "$synth_script" threads "$threads" top "$level" netlist "$work/in/net.v" sdc "$sdc" \
  stages "$work/in/stages" blackbox "$synth_boxes" libs "$libs" lefs "$lefs" files "$mutant_rtl" \
  > "$work/synth.log" 2>&1

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" -e "s|@RESETS@|$resets|" \
  -e "s|^threads:.*|threads: $threads|" -e "s|^budget_wall_s:.*|budget_wall_s: $budget|" \
  "$root/tools/eqcheck_job.yaml" > "$work/job.yaml"
if [ -n "$job_keys" ]; then
  python3 - "$work/job.yaml" "$job_keys" <<'PYTHON'
import sys
path, keys = sys.argv[1], sys.argv[2]
lines = open(path).read().splitlines()
for item in filter(None, (part.strip() for part in keys.split(';'))):
    key = item.split(':', 1)[0].strip()
    for i, line in enumerate(lines):
        if line.split(':', 1)[0].strip() == key and not line.startswith('#'):
            lines[i] = item
            break
    else:
        lines.append(item)
open(path, 'w').write('\n'.join(lines) + '\n')
PYTHON
fi

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 5 eqcheck.out
echo "exit $status" > exit_code
exit $status
