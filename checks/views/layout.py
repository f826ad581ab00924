"""Readers of the final DEF and of LEF files for the view checks, in DEF database units."""

import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_rect(rect, origin, orientation):
    """A shape given around a pin's or cell's origin, moved to its place."""
    turn = ORIENTATIONS[orientation]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def sections(path, names):
    """The statements of the named DEF sections, each as one string, and the header lines."""
    found = {name: [] for name in names}
    header = []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names and len(words) >= 2 and words[1].isdigit():
                    current = words[0]
                    continue
                header.append(line)
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    return header, found


class Def:
    def __init__(self, path, wanted=("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
        header, found = sections(path, wanted)
        self.units = None
        self.die = None
        for line in header:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                self.units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                self.die = tuple(int(value) for value in match.groups())
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        for name in wanted:
            if not found[name]:
                raise ValueError(f"{path}: no {name} section")
        self.components = [self._component(text) for text in found.get("COMPONENTS", [])]
        self.pins = [self._pin(text) for text in found.get("PINS", [])]
        self.routed_layers = set()
        for name in ("NETS", "SPECIALNETS"):
            for text in found.get(name, []):
                self.routed_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+([A-Za-z]\w*)", text))

    @staticmethod
    def _component(text):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not match:
            raise ValueError(f"unread component: {text[:80]}")
        name, master, x, y, orientation = match.groups()
        return {"name": name, "master": master, "origin": (int(x), int(y)), "orientation": orientation}

    @staticmethod
    def _pin(text):
        match = re.match(r"- (\S+) ", text)
        if not match:
            raise ValueError(f"unread pin: {text[:80]}")
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        ports = []
        for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                raise ValueError(f"pin {match.group(1)}: a port without a place")
            origin = (int(placed.group(1)), int(placed.group(2)))
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, place_rect((int(x1), int(y1), int(x2), int(y2)), origin, placed.group(3))))
            if not shapes:
                raise ValueError(f"pin {match.group(1)}: a port without a shape")
            ports.append(shapes)
        return {"name": match.group(1), "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL", "ports": ports}


class Lef:
    """Macros of LEF files: size, pins with their direction, use and shapes, and obstructions, in DEF units."""

    def __init__(self, paths, units):
        self.macros = {}
        for path in paths:
            self._read(path, units)

    def _read(self, path, units):
        macro = pin = None
        layer = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"name": words[1], "size": None, "pins": {}, "obs": []}
                    self.macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif key == "PIN" and pin is None and not in_obs:
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif key == "OBS":
                    in_obs = True
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = [value for value in words[1:] if value not in ("MASK", ";")]
                    if words[1] == "MASK":
                        values = values[1:]
                    rect = tuple(round(float(value) * units) for value in values[:4])
                    if in_obs:
                        macro["obs"].append((layer, rect))
                    elif pin is not None:
                        pin["shapes"].append((layer, rect))
                elif key == "END" and len(words) >= 2:
                    if pin is not None and words[1] in macro["pins"] and macro["pins"][words[1]] is pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
                        in_obs = False
                elif key == "END" and in_obs:
                    in_obs = False


def covered_area(rects, bounds):
    """Area of the union of rectangles inside the bounds."""
    clipped = []
    for x1, y1, x2, y2 in rects:
        x1, y1 = max(x1, bounds[0]), max(y1, bounds[1])
        x2, y2 = min(x2, bounds[2]), min(y2, bounds[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        length = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += (right - left) * length
    return area
