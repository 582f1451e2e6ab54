#!/bin/bash
# Revision A1 source tree
set -euo pipefail
cd "$(dirname "$0")/.."

out=${A1_TREE:-build/a1/tree}
builds=${A1_BUILD:-build/a1/build}
patches="eco/a1_overlap_trim.patch eco/a1_overflow_bit.patch"

# Copy the checkout without its history and builds
echo "a1: copying the tree to $out"
rm -rf "$out"
mkdir -p "$out"
rsync -a --exclude /.git --exclude /build ./ "$out/"

# Apply both changes. A hunk that does not apply stops the copy.
for patch_file in $patches; do
  echo "a1: applying $patch_file"
  patch -p1 --forward --no-backup-if-mismatch -d "$out" < "$patch_file"
done
if find "$out" -name '*.rej' | grep -q .; then
  echo "a1: rejected hunks in $out"
  exit 1
fi

# Link the A1 builds as the tree's build folder, so that the A1 sign-off
# configurations, run from the tree, name them as A0's name build/.
mkdir -p "$builds"
ln -s "$(realpath -m --relative-to="$out" "$builds")" "$out/build"

# Link the run record back to the checkout, so that a sign-off run with
# --record in the tree writes the file that is committed.
rm "$out/runs/signoff.csv"
ln -s "$(realpath -m --relative-to="$out/runs" runs/signoff.csv)" "$out/runs/signoff.csv"
echo "a1: $out ready, with its builds in $builds"
