#!/bin/bash
# top-level benches of tests/: each tests/NAME.sv runs once with top NAME on the RTL and passes on BENCH PASS and exit 0

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${TOP_BENCH_OUT:-build/top_benches}

# the simulator command comes from the environment or the tool settings
if [ -z "${SIMULATE:-}" ] && [ -f tools/tools.mk ]; then
  SIMULATE=$(sed -n 's/^SIMULATE[[:space:]]*[:?]*=[[:space:]]*//p' tools/tools.mk | head -1)
fi
if [ -z "${SIMULATE:-}" ]; then
  echo "TOP BENCHES FAIL: no simulator command (SIMULATE)"
  exit 1
fi

mkdir -p "$out"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
passed=0
failed=0
for bench in tests/*_tb.sv; do
  name=$(basename "$bench" .sv)
  list="$out/$name.f"
  log="$out/$name.log"

  # RTL in the order of design.json, the simulation models, then the bench
  python3 - "$bench" > "$list" <<'PYTHON'
import glob
import json
import sys

design = json.load(open("design.json"))
print("--timescale " + (design["bench"].get("timescale") or "1ns/1ps"))
print("\n".join(design["files"] + sorted(glob.glob("rtl/sim/*.sv")) + [sys.argv[1]]))
PYTHON

  $SIMULATE -f "$list" --top "$name" +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    grep -E "^BENCH ERROR" "$log" | head -12
    grep -E "^bench: failing|^BENCH FAIL" "$log" | head -4
    echo "FAIL $name: exit $status, see $log"
  fi
done

echo "top-level benches: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
