#!/bin/bash
# Hand-off views of one revision
set -euo pipefail

if [ $# -ne 5 ] || [ -z "$1" ] || [ -z "$2" ] || [ -z "$3" ] || [ -z "$4" ] || [ -z "$5" ]; then
  echo "usage: $0 REVISION TREE BUILD SIGNOFF OUT" >&2
  echo "  TREE holds the revision's constraints and flow settings, BUILD its levels' final" >&2
  echo "  files, SIGNOFF its sign-off folders, and OUT receives the views" >&2
  exit 2
fi
revision=$1
tree=$(realpath -ms "$2")
build=$(realpath -ms "$3")
signoff=$(realpath -ms "$4")
out=$(realpath -ms "$5")
project=$(cd "$(dirname "$0")/.." && pwd)
levels="ddp_slice ddp_cmpl ddp_top"
partitions="ddp_slice ddp_cmpl"
problems=()
notes=()
stamps=()
declare -A checked

say() {
  echo "handoff $revision: $*"
}

# Name the command that stopped the script, so that no failure is silent
trap 'say "FAILED: line $LINENO stopped with status $?: $BASH_COMMAND"' ERR

# Record a fault and go on, so that one run names every gap
fail() {
  say "FAILED: $*"
  problems+=("$*")
}

# Check an input once, and keep its size and date to see it unchanged at the end
need() {
  local file=$1 what=$2
  if [ -n "${checked[$file]:-}" ]; then
    [ "${checked[$file]}" = present ]
    return
  fi
  if [ -f "$file" ]; then
    checked[$file]=present
    stamps+=("$(stat -c '%s %.9Y %n' "$file")")
    return 0
  fi
  checked[$file]=missing
  fail "missing $what: $file"
  return 1
}

# Copy one input into the hand-off
copy() {
  local source=$1 target=$2 what=$3
  need "$source" "$what" || return 0
  mkdir -p "$(dirname "$target")"
  cp "$source" "$target"
  say "wrote $target"
}

# Check the tools
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
for tool in openroad make sha256sum cmp; do
  if ! command -v "$tool" > /dev/null; then
    say "FAILED: $tool is not installed"
    exit 1
  fi
done
if [ ! -d "$platform" ]; then
  say "FAILED: no ASAP7 platform in $platform"
  exit 1
fi

# Start from an empty folder
say "writing $out from $build and $signoff"
rm -rf "$out"
mkdir -p "$out"
work=$(dirname "$out")/work/$revision
rm -rf "$work"
mkdir -p "$work"
for folder in "$tree" "$build" "$signoff"; do
  [ -d "$folder" ] || fail "no folder $folder"
done

# Copy the layouts and netlists
for level in $levels; do
  copy "$build/$level/6_final.gds" "$out/gds/$level.gds" "GDS of $level"
done
for level in $levels; do
  copy "$build/$level/6_final.v" "$out/netlist/$level.v" "netlist of $level"
done

# Copy the sign-off's extraction of each corner. It must come from the
# database that is handed off, because a level's flow can finish again
# after its sign-off and leave older parasitics in the sign-off folder.
for level in $levels; do
  database=$build/$level/6_final.odb
  extracted=$signoff/$level/layout/final.odb
  current=0
  if need "$database" "database of $level" && need "$extracted" "database read by the sign-off of $level"; then
    if cmp -s "$database" "$extracted"; then
      current=1
    else
      fail "the sign-off in $signoff/$level read another database than $database, so its parasitics are not handed off"
    fi
  fi
  for corner in slow:SS fast:FF typical:TT; do
    spef=$signoff/$level/parasitics/${corner#*:}.spef
    if need "$spef" "${corner%:*} corner SPEF of $level" && [ $current = 1 ]; then
      copy "$spef" "$out/spef/${level}_${corner%:*}.spef" "${corner%:*} corner SPEF of $level"
    fi
  done
done

# Copy the constraints of each mode with the files that they source beside them
for level in $levels; do
  for mode in func shift; do
    sdc=$tree/constraints/$level/$mode.sdc
    copy "$sdc" "$out/sdc/$level/$mode.sdc" "$mode mode constraints of $level"
    [ -f "$sdc" ] || continue
    for sourced in $(sed -n 's/^\s*source \[file join \[file dirname \[info script\]\] \([^]]*\)\].*/\1/p' "$sdc"); do
      if [ ! -f "$out/sdc/$level/$sourced" ]; then
        copy "$tree/constraints/$level/$sourced" "$out/sdc/$level/$sourced" "constraints sourced by $mode.sdc of $level"
      fi
    done
  done
  if [ -d "$out/sdc/$level" ]; then
    for outside in $(sed -n 's/^\s*source \(\/[^ ]*\).*/\1/p' "$out/sdc/$level"/*.sdc | sort -u); do
      say "note: the constraints of $level source $outside, which is not in the hand-off"
      notes+=("The constraints of $level source $outside, which is not in the hand-off.")
    done
  fi
done

# Map the spare cells of each level
threads=${HANDOFF_THREADS:-2}
mkdir -p "$out/spares"
for level in $levels; do
  database=$build/$level/6_final.odb
  need "$database" "database of $level" || continue
  say "mapping the spare cells of $level"
  if ! SPARE_DATABASE=$database SPARE_MAP=$out/spares/$level.txt SPARE_LEVEL=$level \
      nice -n 10 openroad -no_init -no_splash -threads "$threads" -exit "$project/scripts/spare_map.tcl" 2>&1 \
      | tee "$work/spare_map_$level.log"; then
    rm -f "$out/spares/$level.txt"
    fail "spare map of $level, see $work/spare_map_$level.log"
  fi
done

# Read a setting of a level's flow
print() {
  make -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$1" "print-$2" | sed 's/^[A-Z_]*: //'
}

# Write the partitions' abstracts, one corner in each session. A session
# that reads two corners gives the fast view the slow clock-to-output.
for level in $partitions; do
  database=$build/$level/6_final.odb
  config=$tree/flow/$level/config.mk
  sdc=$tree/constraints/$level/func.sdc
  ready=1
  need "$database" "database of $level" || ready=0
  need "${database%.odb}.spef" "flow extraction of $level" || ready=0
  need "$config" "flow settings of $level" || ready=0
  need "$sdc" "func mode constraints of $level" || ready=0
  [ $ready = 1 ] || continue

  if ! slow=$(print "$config" SLOW_LIB_FILES) || ! fast=$(print "$config" FAST_LIB_FILES) ||
     ! typical=$(print "$config" TC_NLDM_LIB_FILES) || ! macros=$(print "$config" ADDITIONAL_LIBS); then
    fail "cannot read the libraries of $level from $config"
    continue
  fi
  typical="$typical $macros"
  mkdir -p "$out/abstract"
  for corner in slow fast typical; do
    case $corner in
      slow) libraries=$slow ;;
      fast) libraries=$fast ;;
      typical) libraries=$typical ;;
    esac
    if [ -z "${libraries// /}" ]; then
      fail "no $corner corner libraries in $config"
      continue
    fi
    say "abstract of $level at the $corner corner from $database"
    log=$work/abstract_${level}_$corner.log
    if ABSTRACT_LIBS=$libraries ABSTRACT_ODB=$database ABSTRACT_SPEF=${database%.odb}.spef \
        ABSTRACT_SDC=$sdc ABSTRACT_CORNER=$corner ABSTRACT_DIR=$work/abstract PLATFORM_DIR=$platform \
        nice -n 10 openroad -no_init -no_splash -threads "$threads" -exit "$project/flow/ddp_top/abstract.tcl" \
        > "$log" 2>&1; then
      grep '^abstract:' "$log" || true
      copy "$work/abstract/${level}_$corner.lib" "$out/abstract/${level}_$corner.lib" "$corner corner Liberty of $level"
    else
      tail -n 20 "$log"
      fail "$corner corner abstract of $level, see $log"
    fi
  done
  if [ -f "$work/abstract/${level}_slow.lib" ]; then
    copy "$work/abstract/$level.lef" "$out/abstract/$level.lef" "LEF of $level"
  fi
done

# Check that no input changed while it was read
for stamp in "${stamps[@]}"; do
  file=${stamp#* * }
  if [ "$(stat -c '%s %.9Y %n' "$file" 2>/dev/null)" != "$stamp" ]; then
    fail "$file changed while the hand-off was written"
  fi
done

# Write the manifest
say "writing $out/MANIFEST.txt"
commit=$(git -C "$project" describe --always --dirty 2>/dev/null || echo "an unknown commit")
{
  echo "Hand-off views of Mammatus-DDP revision $revision"
  echo "Generated by scripts/handoff.sh on $(date -u '+%Y-%m-%d %H:%M UTC') at $commit."
  echo "It read the levels' files in $build, the sign-off in $signoff and the constraints and"
  echo "flow settings in $tree. Sizes are in bytes."
  if [ ${#problems[@]} -gt 0 ]; then
    echo
    echo "INCOMPLETE: the hand-off is not usable. It failed on ${#problems[@]} items:"
    printf '  %s\n' "${problems[@]}"
  fi
  if [ ${#notes[@]} -gt 0 ]; then
    echo
    printf '%s\n' "${notes[@]}"
  fi
  echo
  printf '%-64s %12s  %s\n' sha256 bytes file
  (cd "$out" && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort | while read -r file; do
    printf '%-64s %12s  %s\n' "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
  done)
} > "$out/MANIFEST.txt"

if [ ${#problems[@]} -gt 0 ]; then
  say "FAILED on ${#problems[@]} items:"
  printf '  %s\n' "${problems[@]}"
  exit 1
fi
say "done, $(find "$out" -type f ! -name MANIFEST.txt | wc -l) files in $out"
