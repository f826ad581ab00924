#!/bin/bash
# Makes a bad copy of each view (a moved LEF pin, a dropped Liberty arc, a changed netlist cell, a shifted SRAM in
# the GDS, a changed SDC budget) beside a flow build folder, and runs the matching check on it, which must fail.
# Usage, from the repository's root: checks/views/bad_copies.sh FLOW_BUILD [make variables]

set -u
build=$(realpath "$1")
shift
scratch=$build/views_bad
rm -rf "$scratch"
mkdir -p "$scratch"

# a case folder: links to the good files, with the one named file copied for change
make_case() {
  local case=$1 changed=$2
  mkdir -p "$scratch/$case/views"
  ln -s "$build/11_final.def" "$scratch/$case/11_final.def"
  ln -s "$build/bru.gds" "$scratch/$case/bru.gds"
  for file in "$build"/views/*; do
    ln -s "$file" "$scratch/$case/views/$(basename "$file")"
  done
  rm "$scratch/$case/$changed"
  cp "$build/$changed" "$scratch/$case/$changed"
  echo "$scratch/$case/$changed"
}

# LEF: mv_tvalid's pin shape 1 um to the east
file=$(make_case lef views/bru.lef)
python3 - "$file" <<'PY' || exit 2
import re, sys
path = sys.argv[1]
text = open(path).read()
pin = text.index("PIN mv_tvalid\n")
at = re.compile(r"\bRECT\b").search(text, pin).start()
end = text.index(";", at)
values = text[at + 4:end].split()
values[0] = f"{float(values[0]) + 1.0:.3f}"
values[2] = f"{float(values[2]) + 1.0:.3f}"
open(path, "w").write(text[:at] + "RECT  " + " ".join(values) + " " + text[end:])
print(f"bad copy: mv_tvalid moved 1 um east in {path}")
PY

# Liberty: res_ready's setup arc dropped at SS and its hold arc at FF
make_case liberty views/bru_SS.lib > /dev/null
rm "$scratch/liberty/views/bru_FF.lib"
cp "$build/views/bru_FF.lib" "$scratch/liberty/views/bru_FF.lib"
for corner_arc in SS:setup_rising FF:hold_rising; do
  python3 - "$scratch/liberty/views/bru_${corner_arc%%:*}.lib" "${corner_arc##*:}" <<'PY' || exit 2
import sys
path, arc = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
pin = next(i for i, line in enumerate(lines) if line.strip() == 'pin("res_ready") {')
kind = next(i for i in range(pin, len(lines)) if lines[i].strip() == f"timing_type : {arc};")
start = max(i for i in range(pin, kind) if lines[i].strip() == "timing() {")
depth, end = 0, start
for end in range(start, len(lines)):
    depth += lines[end].count("{") - lines[end].count("}")
    if depth == 0:
        break
del lines[start:end + 1]
open(path, "w").write("\n".join(lines))
print(f"bad copy: the {arc} arc of res_ready dropped from {path}")
PY
done

# netlist: one AND gate of the final netlist made an OR gate
file=$(make_case netlist views/bru.v)
python3 - "$file" <<'PY' || exit 2
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"\n AND2x2_ASAP7_75t_(\w+) (\S+) \(", text)
text = text[:match.start()] + f"\n OR2x2_ASAP7_75t_{match.group(1)} {match.group(2)} (" + text[match.end():]
open(path, "w").write(text)
print(f"bad copy: {match.group(2)} made OR2x2 in {path}")
PY

# GDS: u_cur's SRAM 1 um to the west
file=$(make_case gds bru.gds)
${PYTHON_EXE:-python3} - "$file" <<'PY' || exit 2
import sys
import klayout.db as db
path = sys.argv[1]
stream = db.Layout()
stream.read(path)
top = stream.top_cells()[0]
for instance in top.each_inst():
    if instance.property(1) == "u_cur.u_ram":
        instance.transform(db.Trans(db.Vector(-round(1.0 / stream.dbu), 0)))
        break
else:
    sys.exit("no u_cur.u_ram in the GDS")
stream.write(path)
print(f"bad copy: u_cur.u_ram moved 1 um west in {path}")
PY

# SDC: mv_tvalid's input budget raised from 380 ps to 900 ps in func
file=$(make_case sdc views/bru_func.sdc)
sed -i -E 's/^set_input_delay 380\.0000 (.*-max .*\[get_ports \{mv_tvalid\}\])$/set_input_delay 900.0000 \1/' "$file"
grep -q '^set_input_delay 900.0000 .*mv_tvalid' "$file" || exit 2
echo "bad copy: mv_tvalid's setup budget 900 ps in $file"

# each check on its bad copy: every one must fail
wrong=""
for case in lef liberty netlist gds sdc; do
  echo "== views-check-$case on the bad copy"
  if make --no-print-directory views-check-$case FLOW_BUILD="$build" VIEWS_BUILD="$scratch/$case" \
       VIEWS_WORK="$scratch/$case/check" "$@"; then
    wrong="$wrong $case"
  fi
done
echo "bad copies: checks that passed a bad copy:${wrong:- none}"
test -z "$wrong"
