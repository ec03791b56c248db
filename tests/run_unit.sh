#!/bin/sh
# ============================================================================
# run_unit.sh : build and judge one unit testbench run
# ============================================================================
# Usage: run_unit.sh BENCH RTL_FOLDER OUT_FOLDER pass|fail [PLUSARG...]
bench=$1
rtl=$2
out=$3
expect=$4
shift 4

threads=${UNIT_THREADS:-4}
models=$(ls tb/models/*.v)

# RTL in the order of design.json, taken from the given folder
files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], os.path.basename(name)) for name in json.load(open("design.json"))["files"]))' "$rtl") || exit 1
for file in $files; do
  test -f "$file" || { echo "$bench: missing $file"; exit 1; }
done

# Build
rm -rf "$out/obj"
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --build-jobs "$threads" --top-module "${bench}_tb" -Mdir "$out/obj" -o "${bench}_tb" \
     $models $files "tests/unit/${bench}_tb.sv" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "$bench: build failed ($out/build.log)"
  exit 1
fi

# Run under a time limit
start=$(date +%s.%N)
timeout 120 "$out/obj/${bench}_tb" "$@" > "$out/run.log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# Verdict, with Verilator's report lines left out
last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$out/run.log" | tail -n 1)
failure=$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$out/run.log")
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$failure" ]; then
  verdict=pass
elif [ $code -eq 124 ]; then
  verdict=timeout
elif [ $code -ne 0 ] && [ -n "$failure" ]; then
  verdict=fail
else
  verdict=unclear
fi

if [ "$verdict" = "$expect" ]; then
  printf '%-40s %-5s as expected  %6.2f s  %s\n' "$out" "$verdict" "$seconds" "$failure"
  exit 0
fi
printf '%-40s %s, expected %s  %6.2f s  %s\n' "$out" "$verdict" "$expect" "$seconds" "${failure:-$last}"
exit 1
