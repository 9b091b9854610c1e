#!/bin/sh
# ============================================================================
# run.sh : build and run the latency bench
# ============================================================================

# Extra arguments go to Verilator, or with --netlist to the simulator. The
# check must fail with
#   tests/latency/run.sh -DLATENCY_SKEW_SLICE=5
# which delays the bench's view of slice 5 by one cycle.
#
# Seen to fail on a bad input with --netlist: -DLATENCY_SKEW_SLICE=5 gives
# 3 cycles down and up in slice 5 and "LATENCY FAIL", and a slice netlist
# whose u_slice_out.col_field_q[63] was renamed stops before the run with
# "LATENCY FAIL: no register u_slice_out.col_field_q[63] in mxq_slice".

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ "$1" = "--netlist" ]; then
  shift
  netlist=yes
fi

# ============================================================================
# RTL
# ============================================================================

if [ -z "$netlist" ]; then
  build=${BUILD_DIR:-$root/build/latency}
  mkdir -p "$build"

  verilator --binary --timing -Wno-fatal -j 4 \
    --top-module mxq_latency_tb --Mdir "$build" -o latency_tb "$@" \
    tests/latency/mxq_latency_tb.sv rtl/*.sv \
    model/fakeregfile_128x64.v model/ICGx1_ASAP7_75t_R.v > "$build/build.log" 2>&1 ||
    { tail -20 "$build/build.log"; exit 1; }

  "$build/latency_tb" > "$build/latency.log"
  grep -v '^- ' "$build/latency.log"
  grep -q '^LATENCY PASS' "$build/latency.log"
  exit
fi

# ============================================================================
# Routed netlists
# ============================================================================

build=${BUILD_DIR:-$root/build/latency_netlist}
top_netlist=${TOP_NETLIST:-$root/build/rona_mxq/finish/rona_mxq.v}
slice_netlist=${SLICE_NETLIST:-$root/build/mxq_slice/finish/mxq_slice.v}
python=${PYTHON:-python3}

for file in "$top_netlist" "$slice_netlist"; do
  [ -f "$file" ] || { echo "LATENCY FAIL: no netlist at $file, which the finish stage writes"; exit 1; }
done
mkdir -p "$build"

$python scripts/cell_models.py --work "$build/models" \
  --netlist "$slice_netlist" --netlist "$top_netlist" ||
  { echo "LATENCY FAIL: no cell models"; exit 1; }
$python tests/latency/netlist_taps.py --top "$top_netlist" --slice "$slice_netlist" \
  --out "$build/latency_taps.svh"

status=0
tools/sim_netlist.sh "$build" mxq_latency_tb -DLATENCY_NETLIST +incdir+"$build" "$@" \
  $(cat "$build/models/models.f") "$slice_netlist" "$top_netlist" \
  tests/latency/mxq_latency_tb.sv > "$build/latency.log" 2>&1 || status=$?

grep -E '^(slice [0-9]|not every|LATENCY )' "$build/latency.log" || true
verdict=$(grep -E '^LATENCY (PASS|FAIL)' "$build/latency.log" | tail -1)
if [ -z "$verdict" ]; then
  tail -15 "$build/latency.log"
  echo "LATENCY FAIL: no verdict from the simulator (exit $status), see $build/latency.log"
  exit 1
fi
[ "$status" -eq 0 ] && [ "$verdict" = "LATENCY PASS" ]
