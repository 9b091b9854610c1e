#!/bin/sh
# ============================================================================
# replay_rate.sh : input rate run with a seeded configuration per tile
# ============================================================================

# Run from the project root on the grade's patched sources. Extra arguments
# go to the simulator, for example +rate_limit=96. Only "BENCH PASS" with
# exit 0 passes, and a run that prints no verdict fails.
#
# Seen to fail on a bad input: +rate_limit=96 prints "RATE FAIL: 95.85%
# against a limit of 96.00%" and "BENCH FAIL", and the script exits 1.
out=${REPLAY_DIR:-build/g1200/checks/replay_rate}
log=$out/replay_rate.log
mkdir -p "$out" || exit 1

poppy sim --threads 4 --build-threads 4 --cache "$out/sim" -f tb/replay_rate.f \
  --top replay_rate_tb --seed ${REPLAY_SEED:-1} +period_ns=${BENCH_PERIOD_NS:-0.833} "$@" \
  < /dev/null > "$log" 2>&1
status=$?

grep -E '^(replay_rate:|input rate|FIGURE|RATE)' "$log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
if [ -z "$verdict" ]; then
  tail -15 "$log"
  echo "BENCH FAIL: no verdict from the simulator (exit $status), see $log"
  exit 1
fi
echo "$verdict"
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  grep -m 5 -E '^ERROR|%Error|Error:' "$log"
  exit 1
fi
