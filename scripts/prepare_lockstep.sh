#!/usr/bin/env bash
# ============================================================================
# prepare_lockstep.sh : current RTL and cycle reference side by side
# ============================================================================
# Usage: prepare_lockstep.sh REFERENCE_COMMIT OUT_DIR [REFERENCE_PATCH
#        [CURRENT_PATCH [REFERENCE_MENDS]]]
# REFERENCE_PATCH is read from the reference commit, not from the working
# tree. REFERENCE_MENDS is a working-tree patch applied to the reference after
# REFERENCE_PATCH. An empty argument applies no patch.
set -euo pipefail

reference=$1
out=$2
reference_patch=${3:-}
current_patch=${4:-}
reference_mends=${5:-}

rm -rf "$out"
mkdir -p "$out/reference" "$out/current"

# ----------------------------------------------------------------------------
# Reference sources from the recorded commit
# ----------------------------------------------------------------------------
git cat-file -e "$reference^{commit}"
reference_files=$(git show "$reference:design.json" | python3 -c 'import json,sys; print(" ".join(json.load(sys.stdin)["files"]))')
for file in $reference_files; do
  mkdir -p "$out/reference/$(dirname "$file")"
  git show "$reference:$file" > "$out/reference/$file"
done

# Reference commit's own patch
if [ -n "$reference_patch" ]; then
  git show "$reference:$reference_patch" > "$out/reference.patch"
  patch -p1 --no-backup-if-mismatch --batch -d "$out/reference" < "$out/reference.patch"
fi

# Working tree mends of the reference
if [ -n "$reference_mends" ]; then
  cp "$reference_mends" "$out/reference_mends.patch"
  patch -p1 --no-backup-if-mismatch --batch -d "$out/reference" < "$out/reference_mends.patch"
fi

# Reference names prefixed
names=$(for file in $reference_files; do cat "$out/reference/$file"; done \
        | sed -n -E 's/^\s*(module|package)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u)
expression=""
for name in $names; do
  expression="$expression -e s/\\b$name\\b/reference_$name/g"
done
for file in $reference_files; do
  sed -E -i $expression "$out/reference/$file"
done

# ----------------------------------------------------------------------------
# Current sources, with only the top renamed
# ----------------------------------------------------------------------------
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
  mkdir -p "$out/current/$(dirname "$file")"
  cp "$file" "$out/current/$file"
done

# Working tree patch
if [ -n "$current_patch" ]; then
  cp "$current_patch" "$out/current.patch"
  patch -p1 --no-backup-if-mismatch --batch -d "$out/current" < "$out/current.patch"
fi

# Top renamed
for file in $files; do
  sed -E -i 's/^module luma_inter\b/module luma_inter_current/' "$out/current/$file"
done

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
{
  ls tb/models/*.v
  for file in $reference_files; do
    echo "$out/reference/$file"
  done
  for file in $files; do
    echo "$out/current/$file"
  done
  echo tb/lockstep/luma_inter_lockstep.sv
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$out/files.f"

# Absolute paths
sed -i "s|^\([^/]\)|$(pwd)/\1|" "$out/files.f"
