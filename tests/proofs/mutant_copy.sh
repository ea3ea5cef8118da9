#!/bin/bash
# usage: mutant_copy.sh PATCH OUT RTL...
# OUT/gold holds the RTL as it is, OUT/mutant a patched copy whose modules are renamed NAME_mutant.
set -euo pipefail

patch_file=$1
out=$2
shift 2

rm -rf "$out"
mkdir -p "$out/gold" "$out/mutant"
cp "$@" "$out/gold/"
cp "$@" "$out/mutant/"

# no fuzz, so a patch that no longer fits the RTL stops the run
patch --quiet --fuzz=0 --no-backup-if-mismatch --strip=2 --directory="$out/mutant" < "$patch_file"

modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$out"/mutant/*.sv)
for module in $modules; do
  sed -i "s/\b$module\b/${module}_mutant/g" "$out"/mutant/*.sv
done
