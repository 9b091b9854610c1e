#!/bin/sh
# ============================================================================
# sim_bench.sh : every bench run in the four-state simulator
# ============================================================================

# Run from the project root. Extra arguments go to the simulator, for example
#   --two-state=random:3 --two-state-module rona_mxq
# BENCH_FILES names another file list, such as the one with the monitors, and
# BENCH_DESIGN a design JSON whose bench runs replace the list below.
#
# Seen to fail on a bad input: a BENCH_DESIGN with an empty list of runs
# stops with "sim_bench: no bench runs in FILE" before the simulator starts.
cache=${CACHE_DIR:-build/bench_sim}
files=${BENCH_FILES:-tb/rona_mxq_tb.f}

if [ -n "$BENCH_DESIGN" ]; then
  runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
         "$BENCH_DESIGN") || { echo "sim_bench: no bench runs read from $BENCH_DESIGN"; exit 1; }
else
  runs='+test=workload
+test=formats
+test=axes
+test=special
+test=stalls
+test=reset_mid
+test=reset_first
+test=seeds +stall=1
+test=seeds +stall=2
+test=reset_alone
+test=reset_sweep
+test=config_mid'
fi
if [ -z "$runs" ]; then
  echo "sim_bench: no bench runs in ${BENCH_DESIGN:-the default list}"
  exit 1
fi

# The runs are read from a here-document, so the simulator's own input is
# closed to keep it off that list.
status=0
while IFS= read -r args; do
  poppy sim --threads 4 --build-threads 4 --cache "$cache" -f "$files" \
    --top rona_mxq_tb "$@" $args +period_ns=${BENCH_PERIOD_NS:-0.941} < /dev/null > "$cache.log" 2>&1
  rc=$?
  result=$(grep -E '^BENCH (PASS|FAIL)' "$cache.log" | tail -1)
  echo "$args: ${result:-no verdict} (exit $rc)"
  if [ $rc -ne 0 ] || [ "$result" != "BENCH PASS" ]; then
    status=1
    grep -m 3 -E '^ERROR|%Error|Error:' "$cache.log"
  fi
done <<RUNS
$runs
RUNS
exit $status
