#!/bin/bash
# Targets that sign-off does not measure
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "measure_targets: $*"
  echo "TARGETS FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: measure_targets.sh LEVEL DATABASE [PARASITICS_DIR]"
level=$1
database=$2
spef_dir=${3:-}
out=${VERIFY_OUT:-build/verify}/targets_$level
limit=${MEASURE_TIMEOUT:-1200}
abstracts=${MEASURE_ABSTRACTS:-build/ddp_top/abstract}
placed=${MEASURE_PLACED:-build/$level/3_place.odb}

# Check the tools and inputs
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
case $level in
  ddp_top|ddp_slice|ddp_cmpl) ;;
  *) fail "unknown level $level" ;;
esac
[ -f "$database" ] || fail "missing $database"
mkdir -p "$out"

# Measure at each corner
status=0
for corner in slow fast; do
  spef=""
  if [ -n "$spef_dir" ]; then
    case $corner in slow) spef=$spef_dir/SS.spef ;; fast) spef=$spef_dir/FF.spef ;; esac
    [ -f "$spef" ] || fail "missing $spef"
  fi
  log=$out/$corner.log
  start=$(date +%s)
  MEASURE_LEVEL=$level MEASURE_CORNER=$corner MEASURE_DATABASE=$database MEASURE_SPEF=$spef \
    MEASURE_ABSTRACTS=$abstracts MEASURE_PLACED=$placed \
    timeout "$limit" openroad -no_init -no_splash -threads 4 -exit scripts/measure_targets.tcl > "$log" 2>&1
  result=$?
  grep -E '^(measure_targets|[A-Z][a-z]|  (PASS|FAIL|note)|       )' "$log"
  echo "measure_targets: $corner took $(( $(date +%s) - start )) s"
  if [ $result -eq 124 ]; then
    echo "measure_targets: timed out after $limit s"
    status=1
  elif ! grep -q "^measure_targets: $level $corner has" "$log"; then
    echo "measure_targets: the $corner session ended early (exit $result), see $log"
    grep -E '\[ERROR|Error' "$log" | head -5
    status=1
  elif [ $result -ne 0 ]; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "TARGETS FAIL ($level)"
  exit 1
fi
echo "TARGETS PASS ($level)"
