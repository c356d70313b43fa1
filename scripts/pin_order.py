#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order table of a level from its DEF
# ============================================================================

import argparse
import re
import sys

EDGES = ("N", "S", "E", "W")

# Orientation of a pin port, as DEF names it, applied to a point
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(1)


# DEF reading
def statements(handle):
    """Header statements up to the end of the PINS section."""
    words = []
    for line in handle:
        if line.lstrip().startswith("#"):
            continue
        # A section's END line has no semicolon.
        if line.split()[:1] == ["END"] and not words:
            yield line.split()
            if line.split()[1:2] in (["PINS"], ["DESIGN"]):
                return
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def points(words, start):
    """Points in parentheses from words[start], with '*' repeating a value."""
    found = []
    index = start
    last = (0, 0)
    while index + 3 < len(words) and words[index] == "(":
        x = last[0] if words[index + 1] == "*" else int(words[index + 1])
        y = last[1] if words[index + 2] == "*" else int(words[index + 2])
        found.append((x, y))
        last = (x, y)
        index += 4
    return found, index


def parse_pin(words):
    pin = {"name": words[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "PORT" or (keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")
                                   and port is None):
            port = {"shapes": [], "origin": None, "orient": "N"}
            pin["ports"].append(port)
            if keyword != "PORT":
                index -= 2
        elif keyword in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(words, index)
            if corners:
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            origin, index = points(words, index)
            port["origin"] = origin[0] if origin else None
            if index < len(words) and words[index] in ORIENT:
                port["orient"] = words[index]
                index += 1
    return pin


def read_def(path):
    units = None
    die = None
    declared = None
    pins = []
    ended = False
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1)
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                declared = int(words[1])
            elif words[0] == "-" and declared is not None:
                pins.append(parse_pin(words))
            elif words[:2] == ["END", "PINS"]:
                ended = True
    if declared is None or not ended:
        fail(f"{path} has no PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if len(pins) != declared:
        fail(f"{path} declares {declared} pins and lists {len(pins)}")
    return units, die, pins


# Shapes in place
def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            continue
        turn = ORIENT[port["orient"]]
        x0, y0 = port["origin"]
        for layer, xl, yl, xh, yh in port["shapes"]:
            a = turn(xl, yl)
            b = turn(xh, yh)
            shapes.append((layer, x0 + min(a[0], b[0]), y0 + min(a[1], b[1]),
                           x0 + max(a[0], b[0]), y0 + max(a[1], b[1])))
    return shapes


def edge_of(shape, die):
    _, xl, yl, xh, yh = shape
    gaps = {"N": die[3] - yh, "S": yl - die[1], "E": die[2] - xh, "W": xl - die[0]}
    touching = [edge for edge in EDGES if gaps[edge] <= 0]
    return touching[0] if touching else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Tables
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda row: ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()
    out = [f".. table:: {title}", "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output", nargs="?", help="table file; standard output if left out")
    options = parser.parse_args()

    units, die, pins = read_def(options.def_file)
    um = lambda value: f"{value / units:.3f}"

    unplaced = [pin["name"] for pin in pins if not placed_shapes(pin)]
    if unplaced:
        fail(f"{len(unplaced)} pins have no placed shape: {' '.join(unplaced[:10])}")

    edge_rows = []
    inner_rows = []
    for pin in pins:
        shapes = placed_shapes(pin)
        on_edge = [(edge_of(shape, die), shape) for shape in shapes if edge_of(shape, die)]
        direction = pin["direction"].lower()
        if on_edge:
            edge, (layer, xl, yl, xh, yh) = on_edge[0]
            x = (xl + xh) / 2
            y = (yl + yh) / 2
            along = x if edge in ("N", "S") else y
            edge_rows.append((EDGES.index(edge), along, natural(pin["name"]),
                              [f"``{pin['name']}``", direction, edge, layer, um(x), um(y)]))
        else:
            for layer, xl, yl, xh, yh in shapes:
                inner_rows.append((natural(pin["name"]), yl, xl,
                                   [f"``{pin['name']}``", direction, layer, um(xl), um(xh), um(yl), um(yh)]))

    edge_rows.sort(key=lambda row: row[:3])
    inner_rows.sort(key=lambda row: row[:3])
    text = table("Pin order", ["pin", "direction", "edge", "layer", "x (um)", "y (um)"],
                 [row[3] for row in edge_rows])
    if inner_rows:
        text += "\n" + table("Pins inside the outline",
                             ["pin", "direction", "layer", "x from", "x to", "y from", "y to"],
                             [row[3] for row in inner_rows])

    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    counts = {edge: sum(1 for row in edge_rows if row[0] == EDGES.index(edge)) for edge in EDGES}
    print(f"pin_order: {len(edge_rows)} edge pins ({', '.join(f'{e} {n}' for e, n in counts.items())}), "
          f"{len(pins) - len(edge_rows)} inside the outline, die {um(die[2] - die[0])} x {um(die[3] - die[1])} um",
          file=sys.stderr)


if __name__ == "__main__":
    main()
