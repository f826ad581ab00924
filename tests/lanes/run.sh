#!/bin/bash
# lanes regression: the bench on the RTL built at each LANES value from 4 to 7
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${LANES_OUT:-build/lanes}
jobs=${LANES_JOBS:-4}

passed=0
failed=0
for lanes in ${LANES_VALUES:-4 5 6 7}; do
  dir="$out/lanes$lanes"
  mkdir -p "$dir"

  # the top with another default: exactly one line may change
  sed -E "s/^(\s*parameter int LANES = )7\b/\1$lanes/" rtl/bru.sv > "$dir/bru.sv"
  changed=$(diff rtl/bru.sv "$dir/bru.sv" | grep -c '^<')
  if [ "$lanes" != 7 ] && [ "$changed" != 1 ]; then
    echo "LANES $lanes: FAIL, the LANES default of rtl/bru.sv was not found"
    failed=$((failed + 1))
    continue
  fi

  # design files with the copied top, the memory models, the bench
  python3 - "$dir" > "$dir/files.f" <<'PYTHON'
import glob, json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(sys.argv[1] + "/bru.sv" if name == "rtl/bru.sv" else name)
for name in sorted(glob.glob("rtl/sim/*.sv")):
    print(name)
for name in design["bench"]["files"]:
    print(name)
PYTHON
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" --top-module bru_tb \
       -f "$dir/files.f" -Mdir "$dir/obj" -o bench > "$dir/build.log" 2>&1; then
    echo "LANES $lanes: FAIL, the build stopped (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi

  # every run of the bench at the first clock's period; the 400-cycle limit holds at 7 lanes only
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
  python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$dir/runs.txt"
  while read -r plusargs; do
    extra=""
    if [ "$lanes" != 7 ]; then
      extra="+mb_limit=800"
    fi
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$dir/$name.log"
    timeout 120 "$dir/obj/bench" $plusargs $extra +period_ns="$period" > "$log" 2>&1
    status=$?
    # only the workload run measures throughput
    figure=$(grep -o "FIGURE mb_cycles [0-9.]*" "$log")
    if [ -z "$figure" ] && [[ "$name" == *workload* ]]; then
      failed=$((failed + 1))
      echo "LANES $lanes $name: FAIL, no FIGURE mb_cycles (see $log)"
    elif [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "LANES $lanes $name: PASS $figure"
    else
      failed=$((failed + 1))
      echo "LANES $lanes $name: FAIL (see $log)"
    fi
  done < "$dir/runs.txt"
done

echo "lanes regression: $passed passed, $failed failed"
test "$failed" -eq 0
