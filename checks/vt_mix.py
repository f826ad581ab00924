# threshold-voltage mix of the final netlist's standard cells against the SLVT limit

import os
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25.0

# ASAP7 cell names end in their flavour
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_([A-Z]+)$")

# tap, fill and decap cells: no logic, and no cell of sign-off's count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def finish(passed, figure):
    print(f"VT_MIX {'PASS' if passed else 'FAIL'}: {figure}")
    sys.exit(0 if passed else 1)


def netlist_path(folder):
    # a sign-off run's folder holds layout/, the flow's build folder 11_final.v
    if os.path.isdir(os.path.join(folder, "layout")):
        return os.path.join(folder, "layout", "final.v")
    return os.path.join(folder, "11_final.v")


def count(path, macros):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, not one flat module")
    flavours = Counter()
    physical = Counter()
    macro_count = 0
    unknown = Counter()
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell in macros:
            macro_count += 1
            continue
        if PHYSICAL.match(cell):
            physical[cell] += 1
            continue
        match = CELL_NAME.match(cell)
        if match and match.group(1) in FLAVOURS:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[cell] += 1
    if unknown:
        raise ValueError(f"cells of no known flavour: {', '.join(sorted(unknown))}")
    return flavours, physical, macro_count


def main():
    folder = os.environ["CHECK_DIR"]
    macros = set(os.environ.get("CHECK_MACROS", "").split())
    path = netlist_path(folder)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        finish(False, f"missing input file {path}")
    try:
        flavours, physical, macro_count = count(path, macros)
    except (OSError, ValueError) as error:
        finish(False, str(error))
    cells = sum(flavours.values())
    if cells == 0:
        finish(False, f"no standard cell in {path}")

    print(f"standard cells in {path}: {cells} (SRAM macros {macro_count} and tap, fill and decap cells {sum(physical.values())} not counted)")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour:4s} {flavours[flavour]:7d} {100.0 * flavours[flavour] / cells:6.2f} %")
    slvt_pct = 100.0 * flavours["SLVT"] / cells
    finish(slvt_pct <= SLVT_LIMIT_PCT, f"SLVT {slvt_pct:.2f} % of {cells} cells, limit {SLVT_LIMIT_PCT:.0f} %")


if __name__ == "__main__":
    main()
