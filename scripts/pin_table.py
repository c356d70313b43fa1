#!/usr/bin/env python3
# ============================================================================
# pin_table.py : top pins of an abstract against release 1.3
# ============================================================================

import argparse
import hashlib
import os
import sys

MACRO = "stawell"
RELEASE = "1.3"
TOLERANCE = 0.001
COLUMNS = ("name", "use", "layer", "edge", "order", "position", "rect")
EDGE_ORDER = ("N", "E", "S", "W")

# Statements of a PIN that take no part in the comparison
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
PIN_ANTENNA = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
               "ANTENNAMAXCUTCAR"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY", "FIXEDMASK"}
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}


class ReadError(Exception):
    pass


# ============================================================================
# LEF reading
# ============================================================================

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.items.append((word, number))
        self.index = 0

    def error(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0
        raise ReadError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            self.error("file ends inside a statement or block")
        self.index += 1
        return self.items[self.index - 1][0]

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.error(f"'{word}' is not a number")

    def skip_block(self, name):
        """Statements up to END NAME, for blocks whose contents are not read."""
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return


def read_port(tokens, pin):
    layer = None
    while True:
        word = tokens.take()
        if word == "END":
            return
        words = tokens.statement()
        if word == "LAYER":
            if not words:
                tokens.error(f"LAYER without a name in PIN {pin['name']}")
            layer = words[0]
        elif word == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None:
                tokens.error(f"RECT before any LAYER in PIN {pin['name']}")
            if len(words) != 4:
                tokens.error(f"RECT of PIN {pin['name']} has {len(words)} coordinates")
            x1, y1, x2, y2 = (tokens.number(word) for word in words)
            pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("CLASS", "WIDTH"):
            pass
        else:
            # A polygon or via has no single rectangle to compare.
            tokens.error(f"{word} in a PORT of PIN {pin['name']} is not read")


def read_pin(tokens, name):
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.take()
        if word == "END":
            if tokens.take() != name:
                tokens.error(f"PIN {name} ends with another name")
            break
        if word == "PORT":
            read_port(tokens, pin)
            continue
        if word not in PIN_STATEMENTS and word not in PIN_ANTENNA:
            tokens.error(f"unknown statement {word} in PIN {name}")
        words = tokens.statement()
        if word == "USE":
            if len(words) != 1:
                tokens.error(f"USE of PIN {name} is not one word")
            pin["use"] = words[0]
    if not pin["shapes"]:
        tokens.error(f"PIN {name} has no shape")
    return pin


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "pins": {}}
    while True:
        word = tokens.take()
        if word == "END":
            if tokens.take() != name:
                tokens.error(f"MACRO {name} ends with another name")
            break
        if word == "PIN":
            pin_name = tokens.take()
            if pin_name in macro["pins"]:
                tokens.error(f"PIN {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            while tokens.take() != "END":
                tokens.statement()
        elif word in MACRO_STATEMENTS:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    tokens.error("SIZE is not 'SIZE W BY H'")
                macro["size"] = (tokens.number(words[0]), tokens.number(words[2]))
            elif word == "ORIGIN" and [tokens.number(value) for value in words] != [0.0, 0.0]:
                tokens.error("ORIGIN is not 0 0")
        else:
            tokens.error(f"unknown statement {word} in MACRO {name}")
    if macro["size"] is None:
        tokens.error(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    tokens = Tokens(path)
    macro = None
    while tokens.peek() is not None:
        word = tokens.take()
        if word == "END" and tokens.peek() == "LIBRARY":
            break
        if word == "MACRO":
            name = tokens.take()
            if name != MACRO:
                tokens.skip_block(name)
            elif macro is not None:
                tokens.error(f"MACRO {MACRO} given twice")
            else:
                macro = read_macro(tokens, name)
        elif word in LIBRARY_BLOCKS:
            tokens.skip_block(word)
        elif word == "SITE":
            tokens.skip_block(tokens.take())
        elif word in LIBRARY_STATEMENTS:
            tokens.statement()
        else:
            tokens.error(f"unknown statement {word}")
    if macro is None:
        raise ReadError(f"{path}: no MACRO {MACRO}")
    return macro


# ============================================================================
# Pin rows
# ============================================================================

def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    touched = []
    if abs(y2 - height) <= TOLERANCE:
        touched.append("N")
    if abs(x2 - width) <= TOLERANCE:
        touched.append("E")
    if abs(y1) <= TOLERANCE:
        touched.append("S")
    if abs(x1) <= TOLERANCE:
        touched.append("W")
    return "+".join(touched) if touched else "none"


def rows_of(macro):
    """Signal pins get an edge, an order along it and a position. Supply
    pins are rails across the block, so only their layer and rectangles are
    kept."""
    rows = {}
    for pin in macro["pins"].values():
        layers = sorted({layer for layer, _ in pin["shapes"]})
        rects = sorted(box for _, box in pin["shapes"])
        row = {"name": pin["name"], "layer": ",".join(layers), "rect": rects,
               "edge": "-", "order": "-", "position": None}
        if pin["use"] in ("POWER", "GROUND"):
            row["use"] = "supply"
        else:
            row["use"] = "signal"
            box = (min(r[0] for r in rects), min(r[1] for r in rects),
                   max(r[2] for r in rects), max(r[3] for r in rects))
            row["edge"] = edge_of(box, macro["size"])
            if row["edge"] in ("N", "S"):
                row["position"] = (box[0] + box[2]) / 2
            elif row["edge"] in ("E", "W"):
                row["position"] = (box[1] + box[3]) / 2
        rows[pin["name"]] = row

    # Order along each edge, west to east or south to north
    for edge in EDGE_ORDER:
        placed = sorted((row["position"], row["name"]) for row in rows.values() if row["edge"] == edge)
        for index, (_, name) in enumerate(placed, 1):
            rows[name]["order"] = str(index)
    return rows


def sort_key(row):
    edge = EDGE_ORDER.index(row["edge"]) if row["edge"] in EDGE_ORDER else len(EDGE_ORDER)
    order = int(row["order"]) if row["order"].isdigit() else 0
    return (row["use"] == "supply", edge, order, row["name"])


def um(value):
    return f"{value:.3f}"


def rect_text(rects):
    return ", ".join(" ".join(um(value) for value in box) for box in rects)


# ============================================================================
# Table
# ============================================================================

def write_table(lef, out):
    macro = read_lef(lef)
    rows = rows_of(macro)
    strays = [row["name"] for row in rows.values() if row["use"] == "signal" and row["edge"] not in EDGE_ORDER]
    if strays:
        raise ReadError(f"{lef}: signal pins on no single edge: {' '.join(sorted(strays))}")
    with open(lef, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    lines = [
        f"# Generated by scripts/pin_table.py from the top abstract (LEF) of release {RELEASE}.",
        "# Do not edit by hand. Regenerate it with make pin-table PINS_RELEASE_LEF=FILE.",
        f"# Source sha256 {digest}",
        "# Coordinates are in um. Order counts from 1, west to east on N and S, south to north on E and W.",
        "# Position is the centre of the pin shape along its edge.",
        "# Supply pins are the rails on the top metal across the block, which a chip's grid lands on,",
        "# so they are compared by layer and rectangles and have no edge, order or position.",
        "\t".join(("size", um(macro["size"][0]), um(macro["size"][1]))),
        "\t".join(COLUMNS),
    ]
    for row in sorted(rows.values(), key=sort_key):
        position = um(row["position"]) if row["position"] is not None else "-"
        lines.append("\t".join((row["name"], row["use"], row["layer"], row["edge"], row["order"], position,
                                rect_text(row["rect"]))))
    with open(out + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(out + ".part", out)
    signals = sum(row["use"] == "signal" for row in rows.values())
    print(f"{out}: {signals} signal and {len(rows) - signals} supply pins")


def read_table(path):
    size = None
    rows = {}
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)]
    body = [(number, line) for number, line in lines if line.strip() and not line.startswith("#")]
    if len(body) < 2:
        raise ReadError(f"{path}: no size and column lines")

    number, line = body[0]
    fields = line.split("\t")
    try:
        if fields[0] != "size" or len(fields) != 3:
            raise ValueError
        size = (float(fields[1]), float(fields[2]))
    except ValueError:
        raise ReadError(f"{path}:{number}: expected 'size<TAB>W<TAB>H'")
    number, line = body[1]
    if tuple(line.split("\t")) != COLUMNS:
        raise ReadError(f"{path}:{number}: expected the columns {' '.join(COLUMNS)}")

    for number, line in body[2:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReadError(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        try:
            row["position"] = None if row["position"] == "-" else float(row["position"])
            row["rect"] = [tuple(float(value) for value in box.split()) for box in row["rect"].split(",")]
            if any(len(box) != 4 for box in row["rect"]):
                raise ValueError
        except ValueError:
            raise ReadError(f"{path}:{number}: position or rectangle is not in um")
        if row["use"] not in ("signal", "supply") or row["name"] in rows:
            raise ReadError(f"{path}:{number}: pin {row['name']} is repeated or has use {row['use']}")
        rows[row["name"]] = row
    if not rows:
        raise ReadError(f"{path}: no pins")
    return size, rows


# ============================================================================
# Comparison
# ============================================================================

def near(a, b):
    return abs(a - b) <= TOLERANCE + 1e-9


def compare(table, lef):
    size, expected = read_table(table)
    macro = read_lef(lef)
    found = rows_of(macro)
    differences = []

    if not (near(size[0], macro["size"][0]) and near(size[1], macro["size"][1])):
        differences.append(f"size: {um(size[0])} x {um(size[1])} in release {RELEASE}, "
                           f"{um(macro['size'][0])} x {um(macro['size'][1])} here")
    for name in sorted(set(expected) - set(found)):
        differences.append(f"{name}: missing")
    for name in sorted(set(found) - set(expected)):
        differences.append(f"{name}: not in release {RELEASE}")

    for name in sorted(set(expected) & set(found), key=lambda name: sort_key(expected[name])):
        old = expected[name]
        new = found[name]
        for field in ("use", "layer", "edge", "order"):
            if old[field] != new[field]:
                differences.append(f"{name}: {field} {old[field]} in release {RELEASE}, {new[field]} here")
        if (old["position"] is None) != (new["position"] is None) or \
                (old["position"] is not None and not near(old["position"], new["position"])):
            before = um(old["position"]) if old["position"] is not None else "-"
            after = um(new["position"]) if new["position"] is not None else "-"
            differences.append(f"{name}: position {before} in release {RELEASE}, {after} here")
        same_rects = len(old["rect"]) == len(new["rect"]) and all(
            near(a, b) for old_box, new_box in zip(old["rect"], new["rect"]) for a, b in zip(old_box, new_box))
        if not same_rects:
            differences.append(f"{name}: rect {rect_text(old['rect'])} in release {RELEASE}, "
                               f"{rect_text(new['rect'])} here")

    for line in differences:
        print(line)
    if differences:
        print(f"PINS FAIL: {len(differences)} differences")
        return 1
    print(f"PINS PASS: {len(expected)} pins as release {RELEASE}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=f"Pin table of the {MACRO} abstract, and a comparison with it.")
    commands = parser.add_subparsers(dest="command", required=True)
    table_command = commands.add_parser("table", help="write the pin table of a LEF")
    table_command.add_argument("lef")
    table_command.add_argument("out")
    compare_command = commands.add_parser("compare", help="compare the pins of a LEF with a table")
    compare_command.add_argument("table")
    compare_command.add_argument("lef")
    options = parser.parse_args()

    try:
        if options.command == "table":
            write_table(options.lef, options.out)
            return 0
        return compare(options.table, options.lef)
    except (OSError, ReadError) as problem:
        print(f"pin_table: {problem}", file=sys.stderr)
        if options.command == "compare":
            print("PINS FAIL: input not read")
        return 2


if __name__ == "__main__":
    sys.exit(main())
