#!/bin/bash
# Bad-input cases of the verification scripts
set -uo pipefail
cd "$(dirname "$0")/.."

top=${1:-build/signoff/ddp_top}
slice=${2:-build/signoff/ddp_slice}
cmpl=${3:-build/signoff/ddp_cmpl}
database=${4:-build/ddp_top/3_place.odb}
export VERIFY_OUT=build/verify/cases
mkdir -p $VERIFY_OUT
wrong=0

# Run a case that must fail, then find its reason in the output
expect_failure() {
  local name=$1 reason=$2
  shift 2
  echo "case $name: running"
  if "$@" > "$VERIFY_OUT/$name.log" 2>&1; then
    echo "case $name: the script passed a bad input"
    wrong=$((wrong + 1))
  elif ! grep -q -- "$reason" "$VERIFY_OUT/$name.log"; then
    echo "case $name: the script failed, but not with '$reason' (see $VERIFY_OUT/$name.log)"
    wrong=$((wrong + 1))
  else
    echo "case $name: failed as it must ($reason)"
  fi
}

# A ready flop without reset stays unknown
expect_failure four_state "UNKNOWN dsc1_ready" \
  scripts/four_state_sim.sh netlist tests/cases/four_state_unreset.v

# A scan flop left off the chains
expect_failure scan_shift "chains hold 7 flops, the netlist 8 scan flops" \
  scripts/scan_shift_sim.sh scan_loose_flop tests/cases/scan_loose_flop.v

# The top's parasitics cover only its clock net
case_top=$VERIFY_OUT/flat_top
mkdir -p $case_top/layout $case_top/parasitics
ln -sf "$(realpath "$top/layout/final.v")" $case_top/layout/final.v
for corner in SS FF; do
  cp tests/cases/flat_timing_clock_only.spef $case_top/parasitics/$corner.spef
done
expect_failure flat_timing "loaded drivers without parasitics" \
  env FLAT_SESSIONS=func:slow scripts/flat_timing.sh $case_top "$slice" "$cmpl"
if grep -q "^flat_timing: 0 loaded drivers" "$VERIFY_OUT/flat_timing.log"; then
  echo "case flat_timing: the annotation was not missed"
  wrong=$((wrong + 1))
fi

# u_slice1 moved 5 um east, for a channel of 15 um
CASE_SOURCE=$database CASE_DATABASE=$VERIFY_OUT/wide_channel.odb \
  openroad -no_init -no_splash -threads 1 -exit tests/cases/wide_channel.tcl > $VERIFY_OUT/wide_channel_edit.log 2>&1 \
  || { echo "case measure_targets: the database could not be edited"; wrong=$((wrong + 1)); }
expect_failure measure_targets "FAIL channel between u_slice0 and u_slice1 15" \
  scripts/measure_targets.sh ddp_top $VERIFY_OUT/wide_channel.odb

if [ $wrong -ne 0 ]; then
  echo "VERIFY CASES FAIL ($wrong wrong)"
  exit 1
fi
echo "VERIFY CASES PASS"
