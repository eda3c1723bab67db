#!/bin/sh
# usage: trace.sh gate|groups|branch WORK SDC [GRADE_SETTINGS] [NET ...]
# WORK holds copies of 3_place.odb and 4_cts.odb and receives the outputs; the router reads only the copies.
# TRACE_FLOW names the flow folder to source (the repository's own by default), TRACE_SRAMS the SRAMs whose
# ranked nets gate_step.tcl lists, THREADS the router's threads and ROUTER the router's command (the make
# variable PNR in tools/tools.mk).
set -e
step=$1
work=$2
sdc=$3
settings=${4:-}
[ $# -ge 4 ] && shift 4 || shift $#
here=$(cd "$(dirname "$0")" && pwd)
: "${PLATFORM_DIR:?PLATFORM_DIR is not set}"
: "${ROUTER:?ROUTER is not set}"
export PLATFORM_DIR FUNC_SDC="$sdc" GRADE_SETTINGS="$settings" LAYOUT_THREADS="${THREADS:-3}"
export LAYOUT_DIR="$work/scratch" WORK_DIR="$work/scratch" NETLIST=none
export TRACE_FLOW="${TRACE_FLOW:-$here/../../flow}"

case $step in
gate)
    mkdir -p "$work/gate"
    TRACE_STAGE="$work/3_place.odb" TRACE_OUT="$work/gate" TRACE_SRAMS="${TRACE_SRAMS:?TRACE_SRAMS is not set}" \
        "$ROUTER" -no_splash -exit "$here/gate_step.tcl" > "$work/gate.log" 2>&1 ;;
groups)
    mkdir -p "$work/groups"
    TRACE_STAGE="$work/4_cts.odb" TRACE_OUT="$work/groups" \
        "$ROUTER" -no_splash -exit "$here/groups.tcl" > "$work/groups.log" 2>&1 ;;
branch)
    TRACE_STAGE="$work/4_cts.odb" TRACE_GATE=u_registers.u_work_gate.u_icg TRACE_NETS="$*" \
        TRACE_CAPTURE='u_registers.work_table*/D' TRACE_LAUNCH='u_registers.g_table*/CLK' \
        "$ROUTER" -no_splash -exit "$here/branch.tcl" > "$work/branch.log" 2>&1 ;;
*)
    echo "unknown step $step" >&2
    exit 2 ;;
esac
