#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift_sim: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scan_shift_sim.sh TOP NETLIST..."
top=$1
shift
netlists=("$@")
out=${VERIFY_OUT:-build/verify}/scan_$top
limit=${SIM_TIMEOUT:-1800}
pattern=200

# Check the tools and inputs
for tool in verilator make awk timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
scripts/cell_models.sh "$out/models" > /dev/null || fail "cell models could not be written"
echo "scan_shift_sim: $top from ${netlists[*]}"

# Read the top's ports
awk -v top="$top" '
  $1 == "module" { name = $2; sub(/\(.*/, "", name); inside = (name == top) }
  inside && $1 == "endmodule" { exit }
  inside && ($1 == "input" || $1 == "output") {
    line = $0
    gsub(/[;,]/, " ", line)
    n = split(line, field, " ")
    width = 1
    if (field[2] ~ /^\[/) {
      range = field[2]
      gsub(/[\[\]]/, "", range)
      split(range, bound, ":")
      width = bound[1] - bound[2] + 1
      first = 3
    } else {
      first = 2
    }
    for (i = first; i <= n; i++)
      print field[1], field[i], width
  }
' "${netlists[@]}" > "$out/ports.txt"
[ -s "$out/ports.txt" ] || fail "module $top not found in the netlists"
port_width() {
  awk -v name="$1" '$2 == name { print $3 }' "$out/ports.txt"
}
chains=$(port_width scan_in)
[ -n "$chains" ] || fail "$top has no scan_in port"
[ "$(port_width scan_out)" = "$chains" ] || fail "scan_in and scan_out of $top differ in width"
for port in clk scan_en test_mode; do
  [ -n "$(port_width $port)" ] || fail "$top has no $port port"
done

# Count the scan flops of the hierarchy below the top
awk -v top="$top" '
  $1 == "module" { name = $2; sub(/\(.*/, "", name); module = name; defined[module] = 1; next }
  $1 == "endmodule" { module = ""; next }
  module != "" && NF >= 2 && $1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $1 !~ /^(input|output|inout|wire|reg|assign|module|endmodule|supply0|supply1)$/ {
    if ($1 ~ /^SDFH/)
      flops[module]++
    else
      children[module, $1]++
  }
  function total(m,    sum, key, parts) {
    sum = flops[m]
    for (key in children) {
      split(key, parts, SUBSEP)
      if (parts[1] == m && (parts[2] in defined))
        sum += children[key] * total(parts[2])
    }
    return sum
  }
  END { print total(top) + 0 }
' "${netlists[@]}" > "$out/flops.txt"
scan_flops=$(cat "$out/flops.txt")
echo "scan_shift_sim: $chains chains, $scan_flops scan flops in the netlist"
[ "$scan_flops" -gt 0 ] || fail "no scan flop in $top"
cycles=$((scan_flops + pattern + 20))

# Tie every other input low, and hold the resets released
connections=""
while read -r direction name width; do
  case $name in
    clk|pclk) value="clock" ;;
    scan_en|test_mode|rst_n|presetn) value="1'b1" ;;
    scan_in) value="scan_in" ;;
    scan_out) value="scan_out" ;;
    *) [ "$direction" = input ] && value="${width}'d0" || value="" ;;
  esac
  connections+="    .$name ($value),"$'\n'
done < "$out/ports.txt"
connections=${connections%,$'\n'}

# Write the testbench
cat > "$out/scan_tb.sv" <<VERILOG
\`timescale 1ns/1ps
module scan_tb;
  localparam integer CHAINS = $chains;
  localparam integer CYCLES = $cycles;
  localparam integer PATTERN = $pattern;
  localparam integer FLOPS = $scan_flops;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [15:0] lfsr [0:CHAINS-1];
  bit applied [0:CHAINS-1][0:CYCLES-1];
  bit seen [0:CHAINS-1][0:CYCLES-1];
  integer cycle;
  integer k;
  integer t;
  integer delay;
  integer length;
  integer total;
  integer failures;
  integer mismatches;
  bit polarity;
  bit matched;

  $top dut (
$connections
  );

  always #5 clock = ~clock;

  initial begin
    for (k = 0; k < CHAINS; k = k + 1)
      lfsr[k] = 16'hace1 ^ (k * 16'h1357);
    failures = 0;
    total = 0;
    \$display("shifting %0d cycles", CYCLES);

    // Apply bit t before edge t, and record scan_out after it
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (k = 0; k < CHAINS; k = k + 1) begin
        scan_in[k] = lfsr[k][0];
        applied[k][cycle] = lfsr[k][0];
        lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
      end
      @(posedge clock);
      #1;
      for (k = 0; k < CHAINS; k = k + 1)
        seen[k][cycle] = scan_out[k];
      if ((cycle + 1) % 5000 == 0)
        \$display("  %0d cycles shifted", cycle + 1);
    end

    // A chain of L flops returns the bit applied before edge t after edge
    // t + L - 1. Find the shortest delay that repeats the last PATTERN bits,
    // then check every bit from the first that can have passed the chain.
    for (k = 0; k < CHAINS; k = k + 1) begin
      length = 0;
      polarity = 0;
      for (delay = 1; delay <= CYCLES - PATTERN + 1 && length == 0; delay = delay + 1) begin
        matched = 1;
        for (t = CYCLES - PATTERN; t < CYCLES && matched; t = t + 1)
          if ((seen[k][t] ^ applied[k][t - delay + 1]) != (seen[k][CYCLES - 1] ^ applied[k][CYCLES - delay]))
            matched = 0;
        if (matched) begin
          length = delay;
          polarity = seen[k][CYCLES - 1] ^ applied[k][CYCLES - delay];
        end
      end
      if (length == 0) begin
        \$display("chain %0d: scan_out[%0d] repeats no scan_in[%0d] pattern within %0d cycles", k, k, k, CYCLES);
        failures = failures + 1;
      end else begin
        mismatches = 0;
        for (t = length - 1; t < CYCLES; t = t + 1)
          if (seen[k][t] != (applied[k][t - length + 1] ^ polarity))
            mismatches = mismatches + 1;
        if (polarity)
          \$display("chain %0d: %0d flops, inverted, %0d of %0d bits wrong", k, length, mismatches, CYCLES - length + 1);
        else
          \$display("chain %0d: %0d flops, not inverted, %0d of %0d bits wrong", k, length, mismatches, CYCLES - length + 1);

        // A chain of QN outputs inverts when its length is odd
        if (polarity != length[0])
          \$display("chain %0d: the polarity shows an odd number of inverters between the flops", k);
        if (mismatches > 0)
          failures = failures + 1;
        total = total + length;
      end
    end
    \$display("chains hold %0d flops, the netlist %0d scan flops", total, FLOPS);
    if (total != FLOPS)
      failures = failures + 1;
    if (failures)
      \$display("SCAN SHIFT FAIL");
    else
      \$display("SCAN SHIFT PASS");
    \$finish;
  end
endmodule
VERILOG

# Compile
start=$(date +%s)
echo "scan_shift_sim: compiling with Verilator"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_tb -Mdir "$out/obj" -o scan_tb "$out/scan_tb.sv" "${netlists[@]}" \
    "$out/models/liberty_cells.v" "$out/models/clock_gates.v" "$out/models/physical.v" \
    "$out/models/fakeram_256x64.v" tb/models/fakeram7_128x64.v > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  fail "compilation failed, see $out/compile.log"
fi
echo "scan_shift_sim: compiled in $(( $(date +%s) - start )) s"

# Simulate, with every flop starting at a random value
start=$(date +%s)
echo "scan_shift_sim: simulating, at most $limit s"
timeout "$limit" "$out/obj/scan_tb" +verilator+seed+7 +verilator+rand+reset+2 2>&1 \
  | grep -v '^warning: ce_in' | tee "$out/sim.log" | sed 's/^/  /'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
echo "scan_shift_sim: simulated in $seconds s"
[ "$status" -eq 124 ] && fail "simulation timed out after $limit s"
[ "$status" -eq 0 ] || fail "simulator exited with status $status"
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)$' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation printed no verdict"
[ "$verdict" = "SCAN SHIFT PASS" ] || fail "a chain is broken, mixed or short, see $out/sim.log"
echo "SCAN SHIFT PASS ($top, $scan_flops flops in $chains chains, $seconds s)"
