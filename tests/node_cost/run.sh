#!/bin/bash
# cycles a search node on the RTL, with and without bank conflicts: tests/node_cost/run.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/node_cost}
mkdir -p "$build"

python3 tests/node_cost/make_cases.py . "$build/cases" > "$build/model.log" || exit 1
cat "$build/model.log"

# the whole top on the control bench, with the probe bound into it
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"
printf '%s\n' sim/fakeram7_256x256.sv sim/icg_models.sv tests/unit/control/control_top_tb.sv \
    tests/node_cost/csm_node_probe.sv tests/node_cost/csm_node_bind.sv >> "$build/files.f"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module control_top_tb \
    -f "$build/files.f" --Mdir "$build/obj_dir" -o sim > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# four simulations at a time
for name in merged15 merged4 merged1 row15 offgrid15; do
  echo "$name $build/cases/$name"
done > "$build/jobs.txt"
echo "office tests/cases/office" >> "$build/jobs.txt"
echo "corridor tests/cases/corridor" >> "$build/jobs.txt"
xargs -P 4 -L 1 sh -c '"$0/obj_dir/sim" +case="$2" > "$0/$1.log" 2>&1' "$build" < "$build/jobs.txt"

failed=0
for name in merged15 merged4 merged1 row15 offgrid15 office corridor; do
  grep -q "^TEST PASS" "$build/$name.log" || { echo "FAIL $name"; failed=1; }
done
test $failed -eq 0 || exit 1
python3 tests/node_cost/nodes.py "$build" merged15 merged4 merged1 row15 offgrid15 office corridor || exit 1
python3 tests/node_cost/workloads.py . "$build"
