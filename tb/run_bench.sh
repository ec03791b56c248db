#!/bin/sh
# ============================================================================
# run_bench.sh : one testbench run, judged by its last line
# ============================================================================
program=$1
test=$2
seed=$3
period=$4
log=$5

# Timed run
start=$(date +%s.%N)
"$program" +test="$test" +seed="$seed" +verilator+seed+1 +period_ns="$period" > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# Skip Verilator's own report lines, which follow $finish
last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
cycles=$(sed -n 's/^luma_inter_tb: \([0-9]*\) cycles.*/\1/p' "$log" | tail -n 1)

# Verdict line
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  printf '%-12s pass  %9s cycles  %6.2f s\n' "$test" "${cycles:-?}" "$seconds"
  exit 0
fi
printf '%-12s FAIL  %s (%s)\n' "$test" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$last")" "$log"
exit 1
