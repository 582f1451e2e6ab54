#!/bin/bash
# Flat timing of ddp_top with its partitions
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "flat_timing: $*"
  echo "FLAT TIMING FAIL"
  exit 1
}

top=${1:-build/signoff/ddp_top}
slice=${2:-build/signoff/ddp_slice}
cmpl=${3:-build/signoff/ddp_cmpl}
out=${VERIFY_OUT:-build/verify}/flat_timing
limit=${STA_TIMEOUT:-1800}
threads=${STA_THREADS:-4}

# Check the tools and the sign-off outputs of each level
for tool in sta timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for dir in "$top" "$slice" "$cmpl"; do
  [ -f "$dir/layout/final.v" ] || fail "missing $dir/layout/final.v"
done
mkdir -p "$out"
echo "flat_timing: top $top, slice $slice, completion $cmpl"

# Run every mode at every corner
status=0
sessions=${FLAT_SESSIONS:-func:slow func:fast shift:slow shift:fast}
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  log=$out/${mode}_$corner.log
  start=$(date +%s)
  echo "flat_timing: $mode at the $corner corner"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$out FLAT_TOP=$top FLAT_SLICE=$slice FLAT_CMPL=$cmpl \
    timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
  result=$?
  grep -E '^(FLAT|Worst|Each|Skew|  |flat_timing:)' "$log" | grep -v '^flat_timing: mode'
  echo "flat_timing: $mode $corner took $(( $(date +%s) - start )) s"
  verdict=$(grep -E '^FLAT SESSION' "$log" | tail -1)
  if [ $result -eq 124 ]; then
    echo "flat_timing: $mode $corner timed out after $limit s"
    status=1
  elif [ -z "$verdict" ]; then
    echo "flat_timing: $mode $corner ended without a verdict (exit $result), see $log"
    grep -E 'Error|error' "$log" | head -5
    status=1
  elif [ $result -ne 0 ] || [[ $verdict != *PASS ]]; then
    status=1
  fi
done

# Verdict over every session. Ideal clocks serve only to try the script on a
# layout without a tree, so such a run never passes.
if [ "${FLAT_IDEAL_CLOCKS:-0}" = 1 ]; then
  echo "FLAT TIMING FAIL (ideal clocks, figures are estimates; reports in $out)"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FLAT TIMING FAIL (reports in $out)"
  exit 1
fi
echo "FLAT TIMING PASS (reports in $out)"
