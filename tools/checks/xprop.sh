#!/bin/sh
# ============================================================================
# xprop.sh : four-state reset run in the simulator
# ============================================================================

# Arguments: work folder, then sources and plusargs. The verdict line of the
# bench is printed, and only "XPROP PASS" with exit 0 passes.
work=$1
shift
mkdir -p "$work" || exit 1

poppy sim --threads 4 --build-threads 4 --cache "$work/cache" --top xprop_tb --seed 1 \
  "$@" > "$work/xprop.log" 2>&1
status=$?

verdict=$(grep -E '^XPROP (PASS|FAIL)' "$work/xprop.log" | tail -1)
grep -E '^cycle [0-9]+ after release' "$work/xprop.log"
if [ -z "$verdict" ]; then
  tail -15 "$work/xprop.log"
  echo "XPROP FAIL: no verdict from the simulator (exit $status), see $work/xprop.log"
  exit 1
fi
echo "$verdict"
[ $status -eq 0 ] && [ "${verdict#XPROP PASS}" != "$verdict" ]
