#!/usr/bin/env python3
"""Mask comparison of two GDS files of one layout: each layer merged flat in both, and their difference by XOR.
Every layer outside the allowed set must be identical; the changed ones are listed."""

import argparse
import sys

import klayout.db as db

# GDS numbers of the platform's layer map
LAYERS = {
    "V0": (18, 0), "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0), "M7": (70, 0),
    "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0),
}


def flat_region(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--may-change", default="", help="layers that the change may alter, separated by spaces")
    args = parser.parse_args()

    allowed = set(args.may_change.split())
    unknown = allowed - set(LAYERS)
    if unknown:
        print(f"MASKS FAIL: unknown layers {sorted(unknown)}")
        return 1

    start = db.Layout()
    start.read(args.start)
    final = db.Layout()
    final.read(args.final)
    if len(start.top_cells()) != 1 or len(final.top_cells()) != 1:
        print("MASKS FAIL: each GDS must have one top cell")
        return 1

    changed = []
    faults = []
    print(f"{'layer':6} {'polygons':>9} {'area_um2':>12}")
    for name, layer in LAYERS.items():
        difference = flat_region(start, layer) ^ flat_region(final, layer)
        area = difference.area() * start.dbu * start.dbu
        print(f"{name:6} {difference.count():9d} {area:12.6f}")
        if difference.is_empty():
            continue
        changed.append(name)
        if name not in allowed:
            faults.append(name)

    print(f"masks changed: {' '.join(changed) if changed else 'none'}")
    if faults:
        print(f"MASKS FAIL: {' '.join(faults)} changed, outside {' '.join(sorted(allowed)) or 'no layer'}")
        return 1
    print("MASKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
