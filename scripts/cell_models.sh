#!/bin/bash
# Simulation models of the kit cells
set -euo pipefail

out=${1:?usage: cell_models.sh OUTPUT_DIR}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
memories=$FLOW_HOME/platforms/asap7/verilog
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Check Yosys and the kit's model files
command -v yosys > /dev/null || { echo "cell_models: yosys is not installed"; exit 1; }
for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
            "$memories/fakeram_256x64.v"; do
  [ -f "$file" ] || { echo "cell_models: missing $file"; exit 1; }
done

# Strip the specify blocks, which Icarus rejects, and wire the cells' delayed
# inputs straight to their pins. Flop outputs get 10 ps, so that a flop on a
# zero-delay clock tree never samples a neighbour's new value.
sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^\s*wire delayed_/d' \
    -e 's/\bdelayed_\([A-Za-z0-9]*\)__bar\b/\1__bar_n/g' \
    -e 's/\bdelayed_\([A-Za-z0-9]*\)/\1/g' \
    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
    "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    > "$out/asap7_R.v"

# Copy the models for the LVT and SLVT flavours, which have the same functions
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/" "$out/asap7_R.v" > "$out/asap7_$flavour.v"
done

# Make the 256x64 SRAM write plainly, because the kit's model ORs each write
# into the stored word
sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
  "$memories/fakeram_256x64.v" > "$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v" || { echo "cell_models: SRAM write not corrected"; exit 1; }

# Give the physical-only cells of a final netlist empty models
cat > "$out/physical.v" <<'VERILOG'
module TAPCELL_ASAP7_75t_R; endmodule
module TAPCELL_ASAP7_75t_L; endmodule
module TAPCELL_ASAP7_75t_SL; endmodule
VERILOG
for flavour in R L SL; do
  for cell in FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_$flavour; endmodule" >> "$out/physical.v"
  done
done
# Build two-state models from the slow Liberty for Verilator, which reads no
# UDPs. Yosys leaves out the clock gates, so they are written below.
command=""
for flavour in RVT LVT SLVT; do
  for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
               OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
               SIMPLE_${flavour}_SS_nldm_211120.lib.gz; do
    [ -f "$libraries/asap7sc7p5t_$group" ] || { echo "cell_models: missing $libraries/asap7sc7p5t_$group"; exit 1; }
    command+="read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group; "
  done
done
yosys -q -p "$command write_verilog -noattr $out/liberty_cells.v" > "$out/yosys.log" 2>&1 \
  || { echo "cell_models: Yosys could not read the Liberty, see $out/yosys.log"; exit 1; }

# Write the clock gates: a latch open while CLK is low, then an AND
: > "$out/clock_gates.v"
for flavour in R L SL; do
  for drive in x1 x2 x2p67DC x3 x4DC; do
    cat >> "$out/clock_gates.v" <<VERILOG
module ICG${drive}_ASAP7_75t_$flavour (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
VERILOG
  done
done
echo "cell_models: models written to $out"
