#!/bin/bash
# Local testbench build and run
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_local
mkdir -p "$out"

# Build a plain-write copy of the kit's 256x64 model, because the kit's model
# ORs each write into the stored word.
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"

# Build the bench. CELL_MODELS must name Verilog models of the kit cells that
# the RTL instantiates (the ICGx1_ASAP7_75t_R clock gate).
echo "building the bench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ddp_tb -Mdir "$out/obj" -o ddp_tb \
  tb/ddp_ref.sv tb/ddp_scoreboard.sv tb/ddp_tb.sv \
  rtl/*.v tb/models/fakeram7_128x64.v "$out/fakeram_256x64.v" ${CELL_MODELS:?} \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# Run the named tests, or all of them
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload latency one_slice stalls core_reset,apb_core_reset,short_reset apb_reset evict ecc exceptions tag_wrap,hold_pending test_mode)
fi
status=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$out/obj/ddp_tb" +test="$test" +period_ns=0.833 > "$out/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -v '^- ' "$out/$test.log" | tail -1)
  printf '%-12s %6.2f s  %s\n' "$test" "$seconds" "$result"
  grep -h '^FIGURE' "$out/$test.log" || true
  if [ "$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$out/$test.log"; then
    status=1
  fi
done
exit $status
