#!/bin/sh
# ============================================================================
# sim_netlist.sh : zero-delay gate-level run in the simulator
# ============================================================================

# Arguments: work folder, top module, then sources, defines and plusargs.
# The run starts from X, and the cell models' specify blocks are ignored.
work=$1
top=$2
shift 2
mkdir -p "$work" || exit 1

exec poppy sim --threads 4 --build-threads 4 --cache "$work/cache" --top "$top" --seed 1 \
  -nospecify "$@"
