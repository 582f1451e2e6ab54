#!/bin/bash
# Revision A1 logic ECO of one level
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
source_dir=$2
out=$(realpath -m "$3")
builds=$(dirname "$out")
tree=$(realpath -m "${A1_TREE:-build/a1/tree}")
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
patch=()
case $level in
  ddp_slice) top_layer=M6 sdc=constraints/ddp_slice/func.sdc patch=(--patch eco/a1_overlap_trim.eco) ;;
  ddp_top) top_layer=M7 sdc=constraints/ddp_top/func.sdc ;;
  *) echo "a1_eco: no A1 change for $level"; exit 1 ;;
esac
if [ "$(basename "$out")" != "$level" ]; then
  echo "a1_eco: $out must be a folder named $level, where the flow writes the level's synthesis"
  exit 1
fi
for file in 6_final.odb 6_final.v; do
  test -f "$source_dir/$file" || { echo "a1_eco: missing $source_dir/$file"; exit 1; }
done
test -d "$tree/rtl" || { echo "a1_eco: no A1 source tree in $tree (make a1-rtl)"; exit 1; }

# Start an empty build and link the A0 database that it starts from. The A1
# sign-off compares the result with that link in its frozen check.
echo "a1_eco: $level from $source_dir into $out"
rm -rf "$out"
mkdir -p "$out/logic"
ln -s "$(realpath --relative-to="$out" "$source_dir/6_final.odb")" "$out/a0_final.odb"

# Link u_cmpl's A0 results and sign-off into the A1 builds, since A1 keeps
# u_cmpl as it is. The top's abstracts, GDS and level check read them there.
if [ "$level" = ddp_top ]; then
  cmpl_source=${A1_CMPL_SOURCE:-build/ddp_cmpl}
  cmpl_signoff=${A1_CMPL_SIGNOFF:-build/signoff/ddp_cmpl}
  test -f "$cmpl_source/6_final.odb" || { echo "a1_eco: missing $cmpl_source/6_final.odb"; exit 1; }
  mkdir -p "$builds/signoff"
  rm -rf "$builds/ddp_cmpl" "$builds/signoff/ddp_cmpl"
  ln -s "$(realpath -m --relative-to="$builds" "$cmpl_source")" "$builds/ddp_cmpl"
  ln -s "$(realpath -m --relative-to="$builds/signoff" "$cmpl_signoff")" "$builds/signoff/ddp_cmpl"
  echo "a1_eco: u_cmpl linked from $cmpl_source and $cmpl_signoff"
fi

# Synthesize the patched level with the tree's own flow, for the equivalence
# check. The top's synthesis first writes the abstracts of the A1 slice and
# of u_cmpl into $out/abstract.
echo "a1_eco: synthesizing the patched $level from $tree"
if [ "$level" = ddp_top ]; then
  target=(-C "$tree/flow/ddp_top" synth)
else
  target=(-C "$tree/flow" "$level-synth")
fi
make --no-print-directory "${target[@]}" BUILD_DIR="$builds" > "$out/synth.log" 2>&1 ||
  { tail -20 "$out/synth.log"; echo "a1_eco: synthesis of $level failed, see $out/synth.log"; exit 1; }
test -f "$out/1_2_yosys.v" || { echo "a1_eco: synthesis wrote no $out/1_2_yosys.v"; exit 1; }

# The top reads its partitions as the A1 abstracts
abstracts=""
if [ "$level" = ddp_top ]; then
  abstract_dir=${A1_ABSTRACT_DIR:-$out/abstract}
  abstracts="$abstract_dir/ddp_slice_slow.lib $abstract_dir/ddp_cmpl_slow.lib"
fi

# Find the new logic and map it onto the spare types
echo "a1_eco: netlists"
A1_LEVEL=$level A1_TREE="$tree" A1_OUT="$out/logic" A1_A0_NETLIST="$source_dir/6_final.v" A1_ABSTRACTS="$abstracts" \
  yosys -q -l "$out/logic/netlists.log" -c scripts/a1_netlists.tcl
echo "a1_eco: plan"
A1_ABSTRACTS="$abstracts" python3 scripts/a1_logic.py --level "$level" --dir "$out/logic" "${patch[@]}" | tee "$out/logic/plan.log"

# Bind, route and write the A1 database
echo "a1_eco: layout"
A1_LEVEL=$level A1_SOURCE="$source_dir" A1_OUT="$out" A1_PLAN="$out/logic/a1_plan.txt" A1_TOP_LAYER=$top_layer \
  A1_SDC="$(realpath $sdc)" A1_EXTRA_LIBS="$abstracts" \
  openroad -no_init -no_splash -threads 2 -exit flow/common/a1_eco.tcl 2>&1 | tee "$out/a1_eco.log"
grep -q "^A1 ECO PASS" "$out/a1_eco.log" || { echo "a1_eco: $level failed, see $out/a1_eco.log"; exit 1; }

# Stream out as the finish stage does, with the A1 layouts of the partitions
# in the top
echo "a1_eco: GDS"
work="$out/work"
results="$work/results/asap7/$level/base"
mkdir -p "$results" "$work/logs/asap7/$level/base"
cp "$out/6_final.def" "$out/6_final.odb" "$results/"
extra=()
if [ "$level" = ddp_top ]; then
  extra=(ABSTRACT_DIR="$abstract_dir" PARTITION_GDS="${A1_PARTITION_GDS:-$builds/ddp_slice/6_final.gds $builds/ddp_cmpl/6_final.gds}")
fi
make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$work" \
  NUM_CORES=2 "${extra[@]}" do-gds > "$out/gds.log" 2>&1 || { tail -20 "$out/gds.log"; exit 1; }
cp "$results/6_final.gds" "$out/6_final.gds"
echo "a1_eco: wrote $out/6_final.{odb,v,spef,gds}"
