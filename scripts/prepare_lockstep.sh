#!/usr/bin/env bash
# ============================================================================
# prepare_lockstep.sh : current RTL and cycle reference side by side
# ============================================================================
# Usage: prepare_lockstep.sh REFERENCE_COMMIT OUT_DIR
# Writes OUT_DIR/files.f, which lists the reference RTL with every module and
# package renamed reference_*, the current RTL with its top renamed
# luma_inter_current, and the lockstep top that takes the name luma_inter.
set -euo pipefail

reference=$1
out=$2

rm -rf "$out"
mkdir -p "$out/reference" "$out/current"

# Reference sources from the recorded commit
git cat-file -e "$reference^{commit}"
files=$(git show "$reference:design.json" | python3 -c 'import json,sys; print(" ".join(json.load(sys.stdin)["files"]))')
for file in $files; do
  git show "$reference:$file" > "$out/reference/$(basename "$file")"
done

# Every module and package of the reference gets the prefix
names=$(cat "$out"/reference/*.sv | sed -n -E 's/^\s*(module|package)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u)
expression=""
for name in $names; do
  expression="$expression -e s/\\b$name\\b/reference_$name/g"
done
for file in "$out"/reference/*.sv; do
  sed -E -i $expression "$file"
done

# The current sources, with only the top renamed
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
  sed -E 's/^module luma_inter\b/module luma_inter_current/' "$file" > "$out/current/$(basename "$file")"
done

{
  ls tb/models/*.v
  for file in $(git show "$reference:design.json" | python3 -c 'import json,sys; print(" ".join(json.load(sys.stdin)["files"]))'); do
    echo "$out/reference/$(basename "$file")"
  done
  for file in $files; do
    echo "$out/current/$(basename "$file")"
  done
  echo tb/lockstep/luma_inter_lockstep.sv
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$out/files.f"

sed -i "s|^\([^/]\)|$(pwd)/\1|" "$out/files.f"
