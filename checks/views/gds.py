"""GDS check: the stream against the final DEF: top cell, instances, layers, and every SRAM at its place."""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

NAME = "VIEWS GDS"

# KLayout's transformation codes for the DEF orientations
ORIENTATION_CODES = {"N": "r0", "S": "r180", "W": "r90", "E": "r270", "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}


def layer_map(path):
    """Layer name to (layer, datatype) from the technology file's map."""
    with open(path) as handle:
        text = handle.read()
    found = {name: (int(number), int(datatype))
             for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if not found:
        raise ValueError(f"no layer map in {path}")
    return found


def check():
    import klayout.db as db

    top_name = os.environ["CHECK_TOP"]
    macros = os.environ["VIEWS_MACROS"].split()
    final = layout.Def(os.environ["VIEWS_DEF"], wanted=("COMPONENTS", "PINS", "NETS", "SPECIALNETS"))
    sizes = layout.Lef(os.environ["VIEWS_MACRO_LEFS"].split(), final.units).macros
    mapping = layer_map(os.environ["VIEWS_LAYER_MAP"])
    problems = []

    stream = db.Layout()
    stream.read(os.environ["VIEWS_GDS"])
    tops = [cell.name for cell in stream.top_cells()]
    if tops != [top_name]:
        raise ValueError(f"top cells {tops}, not {top_name} alone")
    top = stream.cell(top_name)
    to_def = stream.dbu * final.units

    # instances by master, vias apart
    def_masters = collections.Counter(component["master"] for component in final.components)
    gds_masters = collections.Counter()
    placed = {}
    for instance in top.each_inst():
        name = stream.cell(instance.cell_index).name
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        if name in def_masters or not name.startswith("VIA"):
            gds_masters[name] += count
        if name in macros:
            placed[instance.property(1)] = instance
    for master in sorted(set(def_masters) | set(gds_masters)):
        if def_masters[master] != gds_masters[master]:
            problems.append(f"{master}: {gds_masters[master]} instances, DEF {def_masters[master]}")

    # layers: pin shapes and labels by layer, routed layers, die area
    def_pin_shapes = collections.Counter()
    def_labels = collections.Counter()
    for pin in final.pins:
        for port in pin["ports"]:
            for layer in {layer for layer, rect in port}:
                def_labels[layer] += 1
            for layer, rect in port:
                def_pin_shapes[layer] += 1
    metals = sorted(name for name in mapping if re.fullmatch(r"M\d+", name))
    for metal in metals:
        counts = {}
        for kind in ("PIN", "LABEL", ""):
            key = f"{metal}.{kind}" if kind else metal
            if key not in mapping:
                raise ValueError(f"no layer {key} in the layer map")
            index = stream.find_layer(*mapping[key])
            counts[kind] = 0 if index is None else top.shapes(index).size()
        if counts["PIN"] != def_pin_shapes[metal]:
            problems.append(f"{metal}: {counts['PIN']} pin shapes, DEF {def_pin_shapes[metal]}")
        if counts["LABEL"] != def_labels[metal]:
            problems.append(f"{metal}: {counts['LABEL']} pin labels, DEF {def_labels[metal]}")
        if (counts[""] > 0) != (metal in final.routed_layers):
            problems.append(f"{metal}: {counts['']} drawn shapes, routed in the DEF: {metal in final.routed_layers}")
    die_index = stream.find_layer(*mapping["DIEAREA"])
    die_boxes = [] if die_index is None else [shape.box for shape in top.shapes(die_index).each()]
    die = tuple(round(value * to_def) for value in (die_boxes[0].left, die_boxes[0].bottom, die_boxes[0].right,
                                                     die_boxes[0].top)) if len(die_boxes) == 1 else None
    if die != final.die:
        problems.append(f"die area {die}, DEF {final.die}")

    # every SRAM of the DEF at its place and orientation
    sram_count = 0
    for component in final.components:
        if component["master"] not in macros:
            continue
        sram_count += 1
        name = component["name"]
        instance = placed.get(name)
        if instance is None:
            problems.append(f"{name}: no instance in the GDS")
            continue
        master = stream.cell(instance.cell_index).name
        width, height = sizes[component["master"]]["size"]
        expected = layout.place_rect((0, 0, width, height), (0, 0), component["orientation"])
        expected = (component["origin"][0], component["origin"][1],
                    component["origin"][0] + expected[2] - expected[0], component["origin"][1] + expected[3] - expected[1])
        outline = db.Box(0, 0, round(width / to_def), round(height / to_def)).transformed(instance.trans)
        found = tuple(round(value * to_def) for value in (outline.left, outline.bottom, outline.right, outline.top))
        code = instance.trans.to_s().split()[0]
        if master != component["master"] or found != expected or code != ORIENTATION_CODES[component["orientation"]]:
            problems.append(f"{name}: {master} {code} at {found}, DEF {component['master']} "
                            f"{component['orientation']} at {expected}")

    for problem in problems[:20]:
        print(f"views gds: {problem}")
    if problems:
        return False, f"{len(problems)} differences from the DEF, first: {problems[0]}"
    return True, (f"top cell {top_name}, {sum(def_masters.values())} instances of {len(def_masters)} masters, "
                  f"pins, labels and routed layers as in the DEF, {sram_count} SRAMs in place")


def main():
    try:
        passed, figure = check()
    except Exception as error:
        passed, figure = False, f"can't read the views: {error}"
    print(f"{NAME} {'PASS' if passed else 'FAIL'}: {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
