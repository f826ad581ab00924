#!/bin/bash
# scan shift test of a netlist: each chain traced against the chains file, then shifted from four start states
# usage: tests/scan/run.sh NETLIST CHAINS

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/flow/11_final.v}
chains=${2:-build/flow/5_scan_chains.chains}
out=${SCAN_OUT:-build/scan/final}
jobs=${SCAN_JOBS:-8}
started=$(date +%s)

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# inputs
for file in "$netlist" "$chains" tests/scan/scan_tb.sv tests/scan/trace_chains.tcl; do
  [ -s "$file" ] || fail "missing input $file"
done
models=(rtl/sim/*.sv)
[ -s "${models[0]}" ] || fail "missing memory and clock-gate models in rtl/sim"
for tool in yosys verilator tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# the kit's Liberty at the slow corner, as the flow reads it
if [ -z "${SCAN_LIBS:-}" ]; then
  SCAN_LIBS=$(printf 'include flow/settings.mk\nlibs:\n\t@echo $(CORNER_LIBS)\n' | ROOT="$root" make --no-print-directory -s -f - libs)
fi
[ -n "$SCAN_LIBS" ] || fail "no Liberty files from flow/settings.mk"

rm -rf "$out/cells.v" "$out/chains.table" "$out"/*.log
mkdir -p "$out"

# cell models from the Liberty functions; the clock gate, which has none there, comes from rtl/sim
script="$out/cells.ys"
: > "$script"
for lib in $SCAN_LIBS; do
  [ -s "$lib" ] || fail "missing Liberty file $lib"
  echo "read_liberty -ignore_miss_func $lib" >> "$script"
done
echo "write_verilog -noattr $out/cells.v" >> "$script"
yosys -q -s "$script" > "$out/cells.log" 2>&1 || fail "cell models from Liberty (see $out/cells.log)"

# length and polarity of each chain from the chains file and the netlist
tclsh tests/scan/trace_chains.tcl "$netlist" "$chains" "$out/chains.table" "$out/cells.v" "${models[@]}" > "$out/trace.log" 2>&1
trace_status=$?
grep -E '^TRACE' "$out/trace.log"
[ -s "$out/chains.table" ] || fail "the trace wrote no chain table (see $out/trace.log)"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module scan_tb -j "$jobs" \
  --x-initial unique --x-assign unique -Mdir "$out/obj" -o scan_tb \
  "$out/cells.v" "${models[@]}" "$netlist" tests/scan/scan_tb.sv > "$out/build.log" 2>&1 \
  || fail "the build stopped (see $out/build.log)"

# one run from each start of the flops and memories; a value left from the start fails one of them
check_run() {
  local start=$1
  local status=$2
  local log=$3
  grep '^SCAN FAIL' "$log" | head -20 | sed "s/^SCAN FAIL: /SCAN FAIL: start $start: /"
  if [ "$status" -ne 0 ] || ! grep -q '^SCAN RUN PASS' "$log" || grep -q '^SCAN FAIL' "$log"; then
    failed_starts="$failed_starts $start"
    grep -q '^SCAN RUN' "$log" || echo "SCAN FAIL: start $start did not finish (exit $status, see $log)"
  fi
}
failed_starts=""

# two-state runs from zeros, ones and random values
for start in zeros ones random; do
  case $start in
    zeros) reset=0 ;;
    ones) reset=1 ;;
    random) reset=2 ;;
  esac
  log="$out/$start.log"
  timeout 300 "$out/obj/scan_tb" +chains="$out/chains.table" +seed=$((reset + 1)) \
    +verilator+rand+reset+$reset +verilator+seed+$((reset + 11)) > "$log" 2>&1
  status=$?
  if [ $start = zeros ]; then
    grep '^SCAN chain' "$log"
  fi
  check_run $start $status "$log"
done

# four states from unknown: an unknown on a scan output after the flush shows only here
if [ -z "${SIMULATE:-}" ] && [ -f tools/tools.mk ]; then
  SIMULATE=$(sed -n 's/^SIMULATE[[:space:]]*[:?]*=[[:space:]]*//p' tools/tools.mk | head -1)
fi
log="$out/unknown.log"
if [ -z "${SIMULATE:-}" ]; then
  echo "SCAN FAIL: no four-state simulator command (SIMULATE)"
  failed_starts="$failed_starts unknown"
else
  list="$out/unknown.f"
  { echo "--timescale 1ns/1ps"; echo "--threads 4"; printf '%s\n' "$out/cells.v" "${models[@]}" "$netlist" tests/scan/scan_tb.sv; } > "$list"
  timeout 300 $SIMULATE -f "$list" --top scan_tb +chains="$out/chains.table" +seed=4 > "$log" 2>&1
  check_run unknown $? "$log"
fi

lengths=$(awk '{printf "%s%s%s", sep, $6, ($8 ? "i" : ""); sep=" "}' "$out/chains.table")
seconds=$(($(date +%s) - started))
if [ $trace_status -eq 0 ] && [ -z "$failed_starts" ]; then
  echo "SCAN PASS: $(wc -l < "$out/chains.table") chains of $lengths flops (i: inverting), from zeros, ones, random and unknown, $seconds s"
  exit 0
fi
echo "SCAN FAIL: trace exit $trace_status, failed starts:${failed_starts:- none}; chains of $lengths flops, $seconds s"
exit 1
