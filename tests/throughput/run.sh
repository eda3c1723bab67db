#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/t24_throughput}
scans=${2:-8}
seed=${3:-1}
mkdir -p "$build"

# the bench and RTL as the sign-off runs them, with the probe bound into the top
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"
printf '%s\n' sim/fakeram7_256x256.sv sim/icg_models.sv tb/csm_tb.sv \
    tests/throughput/csm_throughput_probe.sv tests/throughput/csm_throughput_bind.sv >> "$build/files.f"
tools/simulate --top csm_tb --files "$build/files.f" --include tb --include rtl --threads 4 \
    --timescale 1ns/1ps +test=workload +scans="$scans" +seed="$seed" +period_ns=0.943 > "$build/workload.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$build/workload.log" || ! grep -q "^BENCH PASS" "$build/workload.log"; then
    echo "the workload run did not pass (exit $status), see $build/workload.log"
    exit 1
fi
grep -v "^PROBE" "$build/workload.log" | grep -E "FIGURE|^workload"

OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 tests/throughput/throughput.py \
    --log "$build/workload.log" --out "$build/report.txt"
