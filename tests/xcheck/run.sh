#!/bin/bash
# four-state reset check of the top: builds the file list from design.json and runs the bench once

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

seed=${1:-1}
cycles=${XCHECK_CYCLES:-2000}
design_json=${DESIGN_JSON:-design.json}
out=${XCHECK_OUT:-build/xcheck}

# the simulator command comes from the environment or the tool settings
if [ -z "${SIMULATE:-}" ] && [ -f tools/tools.mk ]; then
  SIMULATE=$(sed -n 's/^SIMULATE[[:space:]]*[:?]*=[[:space:]]*//p' tools/tools.mk | head -1)
fi
if [ -z "${SIMULATE:-}" ]; then
  echo "XCHECK FAIL: no simulator command (SIMULATE)"
  exit 1
fi

mkdir -p "$out"
list="$out/bru_xcheck.f"
log="$out/bru_xcheck.log"

# RTL in the order of design.json, the simulation models, then the bench;
# XCHECK_REPLACE="rtl/a.sv=other/a.sv ..." swaps files for a fault test
python3 - "$design_json" "${XCHECK_REPLACE:-}" > "$list" <<'PYTHON'
import glob
import json
import os
import sys

design = json.load(open(sys.argv[1]))
replace = dict(pair.split("=", 1) for pair in sys.argv[2].split())
files = [replace.get(name, name) for name in design["files"]]
files += sorted(glob.glob("rtl/sim/*.sv"))
files.append("tests/xcheck/bru_xcheck_tb.sv")
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
unused = set(replace) - set(design["files"])
if unused:
    sys.exit("replaces no listed file: " + " ".join(sorted(unused)))
print("--timescale " + (design["bench"].get("timescale") or "1ns/1ps"))
print("\n".join(files))
PYTHON
if [ $? -ne 0 ]; then
  echo "XCHECK FAIL: file list"
  exit 1
fi

$SIMULATE -f "$list" --top bru_xcheck_tb +seed=$seed +cycles=$cycles > "$log" 2>&1
status=$?

grep -E '^(ERROR|XCHECK)' "$log" | head -25
if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
  exit 0
fi
if ! grep -q '^XCHECK' "$log"; then
  tail -20 "$log"
  echo "XCHECK FAIL: the bench did not finish (exit $status), see $log"
fi
exit 1
