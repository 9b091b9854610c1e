#!/bin/sh
# ============================================================================
# run.sh : build and run the latency bench
# ============================================================================

# Extra arguments go to Verilator. The check must fail with
#   tests/latency/run.sh -DLATENCY_SKEW_SLICE=5
# which delays the bench's view of slice 5 by one cycle.

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/latency}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -Wno-fatal -j 4 \
  --top-module mxq_latency_tb --Mdir "$build" -o latency_tb "$@" \
  tests/latency/mxq_latency_tb.sv rtl/*.sv \
  model/fakeregfile_128x64.v model/ICGx1_ASAP7_75t_R.v > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; exit 1; }

"$build/latency_tb" > "$build/latency.log"
grep -v '^- ' "$build/latency.log"
grep -q '^LATENCY PASS' "$build/latency.log"
