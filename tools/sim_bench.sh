#!/bin/sh
# ============================================================================
# sim_bench.sh : every bench run in the four-state simulator
# ============================================================================

# Run from the project root. Extra arguments go to the simulator, for example
#   --two-state=random:3 --two-state-module rona_mxq
# BENCH_FILES names another file list, such as the one with the monitors.
cache=${CACHE_DIR:-build/bench_sim}
files=${BENCH_FILES:-tb/rona_mxq_tb.f}
status=0
for args in "+test=workload" "+test=formats" "+test=axes" "+test=special" \
            "+test=stalls" "+test=reset_mid" "+test=reset_first" \
            "+test=seeds +stall=1" "+test=seeds +stall=2" "+test=reset_alone" \
            "+test=reset_sweep" "+test=config_mid"; do
  poppy sim --threads 4 --build-threads 4 --cache "$cache" -f "$files" \
    --top rona_mxq_tb "$@" $args +period_ns=0.941 > "$cache.log" 2>&1
  rc=$?
  result=$(grep -E '^BENCH (PASS|FAIL)' "$cache.log" | tail -1)
  echo "$args: ${result:-no verdict} (exit $rc)"
  if [ $rc -ne 0 ] || [ "$result" != "BENCH PASS" ]; then
    status=1
    grep -m 3 -E '^ERROR|%Error|Error:' "$cache.log"
  fi
done
exit $status
