#!/bin/bash
# Revision A1 source tree
set -euo pipefail
cd "$(dirname "$0")/.."

out=${A1_TREE:-build/a1}
patch_file=eco/a1_overlap_trim.patch

# Copy the checkout without its history and builds
echo "a1: copying the tree to $out"
rm -rf "$out"
mkdir -p "$out"
rsync -a --exclude /.git --exclude /build ./ "$out/"

# Apply the overlap trim. A hunk that does not apply stops the copy.
echo "a1: applying $patch_file"
patch -p1 --forward --no-backup-if-mismatch -d "$out" < "$patch_file"
if find "$out" -name '*.rej' | grep -q .; then
  echo "a1: rejected hunks in $out"
  exit 1
fi

# Give the copy its own sign-off configuration. Its paths are relative to
# the copy's root, so they name the patched files.
cp signoff/ddp_slice.toml "$out/a1_slice.toml"
echo "a1: $out ready"
