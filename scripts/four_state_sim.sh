#!/bin/bash
# Four-state reset simulation of ddp_top
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four_state_sim: $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

view=${1:-}
[ "$view" = rtl ] || [ "$view" = netlist ] || fail "usage: four_state_sim.sh rtl | netlist [NETLIST...]"
shift
out=${VERIFY_OUT:-build/verify}/four_state_$view
limit=${SIM_TIMEOUT:-900}

# Check the tools
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Collect the design files
mkdir -p "$out"
scripts/cell_models.sh "$out/models" || fail "cell models could not be written"
models=("$out"/models/asap7_{R,L,SL}.v "$out/models/fakeram_256x64.v" tb/models/fakeram7_128x64.v)
case $view in
  rtl)
    design=(rtl/*.v)
    ;;
  netlist)
    design=("$@")

    # Take each level's final netlist where it exists, else its synthesized one
    if [ ${#design[@]} -eq 0 ]; then
      for level in ddp_top ddp_slice ddp_cmpl; do
        if [ -f build/$level/6_final.v ]; then
          design+=(build/$level/6_final.v)
        else
          design+=(build/$level/1_2_yosys.v)
        fi
      done
    fi
    models+=("$out/models/physical.v")
    ;;
esac
for file in "${design[@]}" "${models[@]}" tb/ddp_reset_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
echo "four_state_sim: $view view from ${design[*]}"

# Compile
start=$(date +%s)
echo "four_state_sim: compiling"
if ! iverilog -g2012 -o "$out/sim.vvp" -s ddp_reset_tb tb/ddp_reset_tb.sv "${design[@]}" "${models[@]}" \
    > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  fail "compilation failed, see $out/compile.log"
fi
echo "four_state_sim: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
echo "four_state_sim: simulating, at most $limit s"
timeout "$limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v '^VCD\|^warning: ce_in' "$out/sim.log" | sed 's/^/  /'
echo "four_state_sim: simulated in $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulator exited with status $status"
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation printed no verdict"
[ "$verdict" = "FOUR-STATE PASS" ] || fail "unknown outputs or missing traffic, see $out/sim.log"
echo "FOUR-STATE PASS ($view)"
