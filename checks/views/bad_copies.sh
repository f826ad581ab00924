#!/bin/bash
# Runs each view check on a bad copy of its view beside a flow build folder; every check must fail, and for the
# reason planted. Usage, from the repository's root: checks/views/bad_copies.sh FLOW_BUILD [make variables]

set -u
build=$(realpath "$1")
shift
here=$(dirname "$(realpath "$0")")
scratch=$build/views_bad
rm -rf "$scratch"
mkdir -p "$scratch"

# a case folder: links to the good files, with the named files copied for change
make_case() {
  local case=$1
  shift
  mkdir -p "$scratch/$case/views"
  for file in "$build"/*.def "$build/bru.gds"; do
    ln -s "$file" "$scratch/$case/$(basename "$file")"
  done
  for file in "$build"/views/*; do
    ln -s "$file" "$scratch/$case/views/$(basename "$file")"
  done
  for changed in "$@"; do
    rm "$scratch/$case/$changed"
    cp "$build/$changed" "$scratch/$case/$changed"
  done
}

make_case lef views/bru.lef
make_case liberty views/bru_SS.lib views/bru_FF.lib
make_case netlist views/bru.v
make_case gds bru.gds
make_case sdc views/bru_func_SS.sdc
for case in lef liberty netlist gds sdc; do
  "$here/bad_copy.sh" $case "$scratch/$case" || exit 2
done

# the line that each check must print on its bad copy
declare -A expected=(
  [lef]="views lef: pin mv_tvalid: shapes"
  [liberty]="res_ready: no setup_rising arc"
  [netlist]="Verdict: NOT-EQUIVALENT"
  [gds]="views gds: u_cur.u_ram:"
  [sdc]="VIEWS SDC FUNC SS FAIL: setup"
)

wrong=""
for case in lef liberty netlist gds sdc; do
  echo "== views-check-$case on the bad copy"
  make --no-print-directory views-check-$case FLOW_BUILD="$build" VIEWS_BUILD="$scratch/$case" \
    VIEWS_WORK="$scratch/$case/check" "$@" > "$scratch/$case/check.log" 2>&1
  status=$?
  grep -E "^(views|VIEWS) " "$scratch/$case/check.log" | grep -v "ports without a timed path"
  if [ $status -eq 0 ]; then
    wrong="$wrong $case(passed)"
  elif ! grep -qF "${expected[$case]}" "$scratch/$case/check.log"; then
    wrong="$wrong $case(other-reason)"
  fi
done
echo "bad copies: checks that passed a bad copy or failed for another reason:${wrong:- none}"
test -z "$wrong"
