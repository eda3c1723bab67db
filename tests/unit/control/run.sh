#!/bin/bash
# control unit tests on the whole top, from the project's root: tests/unit/control/run.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/../../.."
build=${1:-build/control/unit}
mkdir -p "$build"

python3 model/csm_model.py random --scans 6 --out "$build/cases/random" > "$build/model.log" || exit 1

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"
printf '%s\n' sim/fakeram7_256x256.sv sim/icg_models.sv tests/unit/control/control_top_tb.sv >> "$build/files.f"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module control_top_tb \
    -f "$build/files.f" --Mdir "$build/obj_dir" -o sim > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

passed=0
failed=0
run() {
  local name=$1
  shift
  if "$build/obj_dir/sim" "$@" > "$build/$name.log" 2>&1 && grep -q "^TEST PASS" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass $name $(grep FIGURE "$build/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -E "ERROR|FAIL" "$build/$name.log" | head -5
  fi
}

run registers +test=registers
run grid +test=grid
run points +test=points
run resets +test=resets
run office +case=tests/cases/office
run corridor +case=tests/cases/corridor
run edge +case=tests/cases/edge
run prune_order +case=tests/cases/prune_order
run half_cell +case=tests/cases/half_cell
run random_stalls +case="$build/cases/random" +ready=30 +valid=50

echo "$passed passed, $failed failed"
test "$failed" -eq 0
