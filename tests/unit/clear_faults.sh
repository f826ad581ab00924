#!/bin/bash
# the SRAM unit bench on three bad copies of the 256x128 wrapper's reset clear, which it must fail, and on the wrapper itself

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${FAULT_OUT:-build/unit-faults}
bench=bru_sram_tb
list=tests/unit/$bench.f
wrapper=rtl/bru_sram_256x128.sv
run_seconds=600

# the simulator command comes from the environment or the tool settings
if [ -z "${SIMULATE:-}" ] && [ -f tools/tools.mk ]; then
  SIMULATE=$(sed -n 's/^SIMULATE[[:space:]]*[:?]*=[[:space:]]*//p' tools/tools.mk | head -1)
fi
if [ -z "${SIMULATE:-}" ]; then
  echo "CLEAR FAULTS FAIL: no simulator command (SIMULATE)"
  exit 1
fi
if [ "$(grep -cx "$wrapper" "$list")" -ne 1 ]; then
  echo "CLEAR FAULTS FAIL: $list does not name $wrapper exactly once"
  exit 1
fi

# each fault: its name, the pattern of its line in the wrapper (sed's basic syntax) and the replacement
fault_names=(no-clear-in-d no-reset-in-gate-enable reset-value-bit-5)
fault_patterns=("rd_data_q <= '0;" "(rd_valid_q | !rst_n)" "rd_data_q <= '0;")
fault_replacements=("rd_data_q <= ram_rd_out;" "(rd_valid_q)" "rd_data_q <= 128'h20;")

mkdir -p "$out"
passed=0
failed=0

# the bench on the wrapper itself must pass
mkdir -p "$out/real"
log="$out/real/sim.log"
timeout "$run_seconds" $SIMULATE -f "$list" --top "$bench" > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL $bench" "$log"; then
  passed=$((passed + 1))
  echo "PASS real wrapper: the bench passes"
else
  failed=$((failed + 1))
  echo "FAIL real wrapper: exit $status, see $log"
fi

for index in "${!fault_names[@]}"; do
  name=${fault_names[$index]}
  pattern=${fault_patterns[$index]}
  replacement=${fault_replacements[$index]}
  folder="$out/$name"
  copy="$folder/$(basename "$wrapper")"
  rm -rf "$folder"
  mkdir -p "$folder"

  # the bad copy, which must differ from the wrapper in exactly the one line
  matches=$(grep -c -e "$pattern" "$wrapper")
  sed -e "s/$pattern/$replacement/" "$wrapper" > "$copy"
  changed=$(diff "$wrapper" "$copy" | grep -c '^>')
  if [ "$matches" -eq 0 ] || [ "$changed" -eq 0 ]; then
    failed=$((failed + 1))
    echo "FAIL $name: pattern '$pattern' not found in $wrapper, so the edit left the copy unchanged"
    continue
  fi
  if [ "$matches" -ne 1 ] || [ "$changed" -ne 1 ]; then
    failed=$((failed + 1))
    echo "FAIL $name: pattern '$pattern' matches $matches lines of $wrapper and the edit changed $changed; expected one"
    continue
  fi

  # the bench's file list with the bad copy in place of the wrapper
  sed -e "s|^$wrapper\$|$copy|" "$list" > "$folder/files.f"
  if grep -qx "$wrapper" "$folder/files.f" || [ "$(grep -cx "$copy" "$folder/files.f")" -ne 1 ]; then
    failed=$((failed + 1))
    echo "FAIL $name: $folder/files.f does not take the bad copy in place of $wrapper"
    continue
  fi

  # caught only by the bench's own FAIL line with an error of the clear case, not by a crash or a time-out
  log="$folder/sim.log"
  timeout "$run_seconds" $SIMULATE -f "$folder/files.f" --top "$bench" > "$log" 2>&1
  status=$?
  first_error=$(grep -m 1 "u_cur clear:" "$log")
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "^FAIL $bench" "$log" && [ -n "$first_error" ]; then
    passed=$((passed + 1))
    echo "PASS $name: the bench fails ($(grep "^FAIL $bench" "$log" | tail -1)); first: ${first_error#*u_cur clear: }"
  else
    failed=$((failed + 1))
    echo "FAIL $name: the bench is not failed by the clear case (exit $status), see $log"
  fi
done

echo "clear faults: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -eq $((1 + ${#fault_names[@]}))
