#!/bin/bash
# Damages one view in a flow build folder, in place: a moved LEF pin, a dropped Liberty arc, a changed netlist
# cell, a shifted SRAM in the GDS, a changed SDC budget or an M1 shape added to the GDS. Only for copies: the
# release's faults and bad_copies.sh.
# Usage: checks/views/bad_copy.sh lef|liberty|netlist|gds|sdc|mask FLOW_BUILD

set -u
case=$1
build=$2

case $case in
  lef)
    # mv_tvalid's pin shape 1 um to the east
    python3 - "$build/views/bru.lef" <<'PY'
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
    ;;

  liberty)
    # res_ready's setup arc dropped at SS and its hold arc at FF
    for corner_arc in SS:setup_rising FF:hold_rising; do
      python3 - "$build/views/bru_${corner_arc%%:*}.lib" "${corner_arc##*:}" <<'PY' || exit 2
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
    ;;

  netlist)
    # one AND gate of the final netlist made an OR gate
    python3 - "$build/views/bru.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"\n AND2x2_ASAP7_75t_(\w+) (\S+) \(", text)
text = text[:match.start()] + f"\n OR2x2_ASAP7_75t_{match.group(1)} {match.group(2)} (" + text[match.end():]
open(path, "w").write(text)
print(f"bad copy: {match.group(2)} made OR2x2 in {path}")
PY
    ;;

  gds)
    # u_cur's SRAM 1 um to the west
    ${PYTHON_EXE:-python3} - "$build/bru.gds" <<'PY'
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
    ;;

  sdc)
    # mv_tvalid's input budget raised from 380 ps to 900 ps in func
    file=$build/views/bru_func_SS.sdc
    sed -i -E 's/^set_input_delay 380\.0000 (.*-max .*\[get_ports \{mv_tvalid\}\])$/set_input_delay 900.0000 \1/' "$file"
    grep -q '^set_input_delay 900.0000 .*mv_tvalid' "$file" || exit 2
    echo "bad copy: mv_tvalid's setup budget 900 ps in $file"
    ;;

  mask)
    # an M1 square of 0.1 um in the top cell, 2 um inside the die's south-west corner
    ${PYTHON_EXE:-python3} - "$build/bru.gds" <<'PY'
import sys
import klayout.db as db
path = sys.argv[1]
stream = db.Layout()
stream.read(path)
top = stream.top_cells()[0]
corner = round(2.0 / stream.dbu)
side = round(0.1 / stream.dbu)
top.shapes(stream.layer(19, 0)).insert(db.Box(corner, corner, corner + side, corner + side))
stream.write(path)
print(f"bad copy: an M1 square added in {path}")
PY
    ;;

  *)
    echo "bad_copy.sh: no case $case" >&2
    exit 2
    ;;
esac
