"""LEF check: the abstract against the final DEF, pin by pin, with obstructions and supply pins."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

NAME = "VIEWS LEF"


def check():
    top = os.environ["CHECK_TOP"]
    final = layout.Def(os.environ["VIEWS_DEF"], wanted=("PINS",))
    abstract = layout.Lef([os.environ["VIEWS_LEF"]], final.units).macros.get(top)
    if abstract is None:
        raise ValueError(f"no macro {top} in the LEF")
    obstructed = os.environ["VIEWS_OBS_LAYERS"].split()
    supplies = os.environ["VIEWS_SUPPLY_PINS"].split()
    supply_layer = os.environ["VIEWS_SUPPLY_LAYER"]
    problems = []

    die = final.die
    if abstract["size"] != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"size {abstract['size']} against the die {die}")

    def moved(rect):
        return (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])

    # the same pins, directions, layers and shapes
    def_pins = {pin["name"]: pin for pin in final.pins}
    lef_pins = abstract["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"pin {name}: direction {ours['direction']} against {theirs['direction']}")
        lef_shapes = sorted((layer, moved(rect)) for layer, rect in ours["shapes"])
        def_shapes = sorted(shape for port in theirs["ports"] for shape in port)
        if lef_shapes != def_shapes:
            problems.append(f"pin {name}: shapes {lef_shapes[:2]} against {def_shapes[:2]}")

    # obstructions over the whole block on every signal layer
    area = (die[2] - die[0]) * (die[3] - die[1])
    bounds = (0, 0, die[2] - die[0], die[3] - die[1])
    for layer in obstructed:
        rects = [rect for obs_layer, rect in abstract["obs"] if obs_layer == layer]
        covered = layout.covered_area(rects, bounds)
        if covered != area:
            problems.append(f"obstruction on {layer} covers {100.0 * covered / area:.1f}% of the block")

    # supply pins on the top layer alone, signal pins on the obstructed layers
    for name in supplies:
        pin = lef_pins.get(name)
        if pin is None:
            problems.append(f"no supply pin {name}")
            continue
        if pin["use"] not in ("POWER", "GROUND"):
            problems.append(f"supply pin {name} has use {pin['use']}")
        layers = sorted({layer for layer, rect in pin["shapes"]})
        if layers != [supply_layer]:
            problems.append(f"supply pin {name} on {' '.join(layers) or 'no layer'}, not {supply_layer}")
    for name, pin in lef_pins.items():
        if name not in supplies:
            outside = sorted({layer for layer, rect in pin["shapes"]} - set(obstructed))
            if outside:
                problems.append(f"signal pin {name} on {' '.join(outside)}")

    signal = len(lef_pins) - len([name for name in supplies if name in lef_pins])
    for problem in problems[:20]:
        print(f"views lef: {problem}")
    if problems:
        return False, f"{len(problems)} differences from the DEF, first: {problems[0]}"
    return True, (f"{signal} signal pins as in the DEF, obstructions over {' '.join(obstructed)}, "
                  f"{' and '.join(supplies)} on {supply_layer}")


def main():
    try:
        passed, figure = check()
    except Exception as error:
        passed, figure = False, f"can't read the views: {error}"
    print(f"{NAME} {'PASS' if passed else 'FAIL'}: {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
