#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration checks and their tally
# ============================================================================
set -uo pipefail

jobs=${CI_JOBS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Step runner: name, then the command; the log keeps the whole output
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 30 "$log_dir/$name.log"
  fi
  grep -E '^(PASS|FAIL|OPEN|SIGNOFF) ' "$log_dir/$name.log" | sed 's/^/      /' || true
}

# Sign-off verdict: PARTIAL and OPEN pass, FAIL and ERROR do not
signoff_step() {
  local config=$1
  local only=$2
  local out=$3
  signoff run "$config" --only "$only" --out "$out" -j "$jobs"
}

signoff_early() {
  local config=$1
  local database=$2
  local out=$3
  signoff run "$config" --early "$database" --out "$out" -j "$jobs"
}

# Tools
step tools make check-tools

# Function: lock, design description, testbench and coverage of both levels,
# and the mutants, which take longest, in the background beside the layout
# steps
(passed=0
 failed=0
 step function-velour_corr signoff_step signoff/velour_corr.toml lock,design,bench,coverage,mutants build/ci/function-velour_corr \
  > "$log_dir/function-velour_corr.step" 2>&1
 echo "$passed $failed" > "$log_dir/function-velour_corr.tally") &
function_job=$!

step function-corr_sw signoff_step signoff/corr_sw.toml lock,design,bench,coverage build/ci/function-corr_sw

# Layout: the partition through global placement with its checks and the
# equivalence of the placed netlist, then the top's synthesis
step flow-corr_sw make ci-flow THREADS=4
step synth-velour_corr make synth-velour_corr THREADS=4

# Constraints and taps of every level before routing
step early-corr_sw signoff_early signoff/corr_sw.toml build/corr_sw/place/corr_sw_placed.def build/ci/early-corr_sw
step early-velour_corr signoff_early signoff/velour_corr.toml build/velour_corr/synth/velour_corr.v build/ci/early-velour_corr

# The floorplan check must fail on a bad placement, and the strict antenna
# deck on its small bad layouts
step floorplan-selftest make check-floorplan-selftest
step antenna-selftest make antenna-strict-selftest

# The own TopMetal2 wide-line space rule (TM2.bR) must flag its bad layouts
# and pass its clean ones
step topmetal2-space-selftest make topmetal2-space-selftest

# No control output unknown after any reset, in four states, and the check's
# own failing case
step reset-xcheck make reset-xcheck THREADS=4
step reset-xcheck-selftest make reset-xcheck-selftest THREADS=4

# Release 1.1: the patched sources, their testbench with the bounded stop's
# cases, the batch stamps in both orders of gated capture, and the known miss
# on both releases
step eco-sources make eco-sources
step function-velour_corr_eco signoff_step signoff/velour_corr_eco.toml lock,design,bench,coverage build/ci/function-velour_corr_eco
step gated-capture make gated-capture THREADS=4
step gated-capture-selftest make gated-capture-selftest THREADS=4
step stale-enable make stale-enable THREADS=4

# Release 2.1: the clock-gated sources with the mends, their testbench and
# coverage, each gate's clock edges against the specification's table, the
# status counters after each reset, the failing cases of both checks, and the
# bench on copies with sample 0 moved one edge
step lp-sources make lp-sources
step function-velour_corr_lp signoff_step signoff/velour_corr_lp.toml lock,design,bench,coverage build/ci/function-velour_corr_lp
step gating-check make gating-check
step gating-check-selftest make gating-check-selftest
step status-reset-check make status-reset-check
step status-reset-check-selftest make status-reset-check-selftest
step sample-zero-selftest make sample-zero-selftest
step reset-xcheck-mutant make reset-xcheck-mutant THREADS=4
step power-wait-check make power-wait-check
step power-wait-check-mutant make power-wait-check-mutant

# Release 3.1: the 64-lag sources, each gate's clock edges against the
# specification's table at 64 lags, and the check's own failing case
step l64-sources make l64-sources

# Its testbench at 64 lags and coverage, in the background beside the rest
(passed=0
 failed=0
 step function-velour_corr_l64 signoff_step signoff/velour_corr_l64.toml lock,design,bench,coverage build/ci/function-velour_corr_l64 \
  > "$log_dir/function-velour_corr_l64.step" 2>&1
 echo "$passed $failed" > "$log_dir/function-velour_corr_l64.tally") &
l64_function_job=$!

step l64-gating-check make l64-gating-check
step l64-gating-check-selftest make l64-gating-check-selftest
step l64-status-reset-check make l64-status-reset-check

# Release 3.1's partition through placement on its own outline, with the
# placement checks and the floorplan check
step l64-flow-corr_sw make l64-run TARGET="check-place-corr_sw check-floorplan-corr_sw" THREADS=4

# The background function steps
collect() {
  local name=$1
  local job=$2
  wait "$job"
  cat "$log_dir/$name.step"
  if [ -f "$log_dir/$name.tally" ]; then
    read -r job_passed job_failed < "$log_dir/$name.tally"
    passed=$((passed + job_passed))
    failed=$((failed + job_failed))
    if [ "$job_failed" -ne 0 ]; then
      failures+=("$name")
    fi
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

collect function-velour_corr "$function_job"
collect function-velour_corr_l64 "$l64_function_job"

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
