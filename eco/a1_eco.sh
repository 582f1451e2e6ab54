#!/bin/bash
# Revision A1 logic ECO of one level
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
source_dir=$2
out=$(realpath -m "$3")
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
case $level in
  ddp_slice) patch_file=eco/a1_overlap_trim.patch top_layer=M6 sdc=constraints/ddp_slice/func.sdc ;;
  ddp_top) patch_file=eco/a1_overflow_bit.patch top_layer=M7 sdc=constraints/ddp_top/func.sdc ;;
  *) echo "a1_eco: no A1 change for $level"; exit 1 ;;
esac
for file in 6_final.odb 6_final.v; do
  test -f "$source_dir/$file" || { echo "a1_eco: missing $source_dir/$file"; exit 1; }
done

# Copy the tree and apply the patch. A hunk that does not apply stops the run.
echo "a1_eco: $level from $source_dir into $out"
rm -rf "$out"
mkdir -p "$out/tree" "$out/logic"
rsync -a --exclude /.git --exclude /build ./ "$out/tree/"
patch -p1 --forward --no-backup-if-mismatch -d "$out/tree" < "$patch_file" > "$out/patch.log"
if find "$out/tree" -name '*.rej' | grep -q .; then
  echo "a1_eco: rejected hunks in $out/tree"
  exit 1
fi

# The top reads its partitions as the abstracts that it was built with
abstracts=""
if [ "$level" = ddp_top ]; then
  abstract_dir=${A1_ABSTRACT_DIR:-$source_dir/abstract}
  abstracts="$abstract_dir/ddp_slice_slow.lib $abstract_dir/ddp_cmpl_slow.lib"
fi

# Find the new logic and map it onto the spare types
echo "a1_eco: netlists"
A1_LEVEL=$level A1_TREE="$out/tree" A1_OUT="$out/logic" A1_A0_NETLIST="$source_dir/6_final.v" A1_ABSTRACTS="$abstracts" \
  yosys -q -l "$out/logic/netlists.log" -c scripts/a1_netlists.tcl
echo "a1_eco: plan"
A1_ABSTRACTS="$abstracts" python3 scripts/a1_logic.py --level "$level" --dir "$out/logic" | tee "$out/logic/plan.log"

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
mkdir -p "$results"
cp "$out/6_final.def" "$out/6_final.odb" "$results/"
extra=()
if [ "$level" = ddp_top ]; then
  extra=(ABSTRACT_DIR="$abstract_dir" PARTITION_GDS="${A1_PARTITION_GDS:-}")
fi
make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$work" \
  NUM_CORES=2 "${extra[@]}" do-gds > "$out/gds.log" 2>&1 || { tail -20 "$out/gds.log"; exit 1; }
cp "$results/6_final.gds" "$out/6_final.gds"
echo "a1_eco: wrote $out/6_final.{odb,v,spef,gds}"
