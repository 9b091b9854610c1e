#!/bin/bash
# ============================================================================
# equiv.sh : eqcheck of a level's last netlist against its RTL
# ============================================================================

set -euo pipefail

level=$1
synth_netlist=$(realpath "$2")
layout_netlist=${3:+$(realpath "$3")}
tools=$(realpath "$(dirname "$0")")

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with every input one folder below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# Reference and netlists. The scan outputs are tied low in the RTL and come
# from the chains in the layout, so every side loses them.
boxes=()
if [ "$level" = rona_mxq ]; then
    boxes=(--blackbox mxq_slice)
fi
libs=()
for lib in $LIB_EQUIV; do
    libs+=(--lib "$lib")
done
"$SYNTH" ref --top "$level" "${libs[@]}" "${boxes[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 1; }

tclsh "$tools/remove_port.tcl" "$synth_netlist" "$work/in/synth.v" "$level" scan_out
if [ -n "$layout_netlist" ]; then
    tclsh "$tools/remove_port.tcl" "$layout_netlist" "$work/in/layout.v" "$level" scan_out
fi

hints=
if [ -d "$(dirname "$synth_netlist")/stages" ]; then
    cp -r "$(dirname "$synth_netlist")/stages" "$work/in/stages"
    hints=in/stages
fi

# Jobs
job() {
    sed -e "s|@LEVEL@|$level|g" \
        -e "s|@LIBS@|$(echo $LIB_EQUIV | sed 's/ /, /g')|" \
        -e "s|@HINTS@|$hints|" \
        -e "s|@THREADS@|$THREADS|" \
        -e "s|@WALL@|$EQUIV_WALL_S|" \
        "$tools/$1.yaml.in" > "$work/$1.yaml"
    cd "$work"
    status=0
    "$EQUIV" --config "$1.yaml" > "$1.out" 2>&1 || status=$?
    grep -h "Verdict" "$1.out" || tail -n 3 "$1.out"
    return $status
}

job equiv_rtl
if [ -n "$layout_netlist" ]; then
    job equiv_layout
fi
