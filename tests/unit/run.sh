#!/bin/bash
# unit benches: each tests/unit/NAME.f runs once with top NAME; a bench passes on its own PASS line and exit 0

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${UNIT_OUT:-build/unit}

# the simulator command comes from the environment or the tool settings
if [ -z "${SIMULATE:-}" ] && [ -f tools/tools.mk ]; then
  SIMULATE=$(sed -n 's/^SIMULATE[[:space:]]*[:?]*=[[:space:]]*//p' tools/tools.mk | head -1)
fi
if [ -z "${SIMULATE:-}" ]; then
  echo "UNIT FAIL: no simulator command (SIMULATE)"
  exit 1
fi

mkdir -p "$out"
passed=0
failed=0
for list in tests/unit/*.f; do
  name=$(basename "$list" .f)
  log="$out/$name.log"
  $SIMULATE -f "$list" --top "$name" > "$log" 2>&1
  status=$?
  line=$(grep -E "^(PASS|FAIL) $name" "$log" | tail -1)
  if [ $status -eq 0 ] && [[ "$line" == PASS* ]]; then
    passed=$((passed + 1))
    echo "$line"
  else
    failed=$((failed + 1))
    grep -E "^(ERROR|FAIL)" "$log" | head -12
    echo "FAIL $name: exit $status, see $log"
  fi
done

echo "unit benches: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
