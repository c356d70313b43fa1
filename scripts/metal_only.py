#!/usr/bin/env python3
# ============================================================================
# metal_only.py : ECO top against its base, below Metal1
# ============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Layers by their names in the kit's KLayout layer map
# Every purpose of these layers must equal the base's. They are the layers
# that the map lists ahead of Metal1, and PWell, whose drawing purpose the
# map lists later.
FRONT_END = ("Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock",
             "ThickGateOx", "Cont")
MARKERS = ("DigiBnd.drawing", "SRAM.drawing", "TEXT.drawing", "Recog.diode", "prBoundary.boundary")
INTERCONNECT = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
                "TopMetal1", "TopVia2", "TopMetal2")

# The 512x32 SRAM's layout carries this marker, which the layer map does
# not name, so it is held by number.
UNNAMED = {(235, 4): "unnamed.235/4"}

DEFAULT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
SHOWN = 20


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ============================================================================
# Layer map
# ============================================================================

def read_layer_map(path):
    """(name, layer, datatype) of every entry, in the map's order."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as problem:
        raise ReadError(f"{path}: {problem}")
    entries = []
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
        if name and match:
            entries.append((name.strip(), int(match.group(1)), int(match.group(2))))
    if not entries:
        raise ReadError(f"{path}: no layers")
    return entries


def classify(entries):
    """Frozen and free layers by GDS number, and the faults of the lists."""
    faults = []
    frozen = {}
    free = {}
    names = {name.split(".")[0] for name, _, _ in entries}
    full_names = {name for name, _, _ in entries}
    for name in FRONT_END + INTERCONNECT:
        if name not in names:
            faults.append(f"layer {name} is not in the layer map")
    for name in MARKERS:
        if name not in full_names:
            faults.append(f"layer {name} is not in the layer map")

    # Layers that the map lists ahead of Metal1
    for name, _, _ in entries:
        layer = name.split(".")[0]
        if layer == "Metal1":
            break
        if layer not in FRONT_END:
            faults.append(f"layer {name} lies below Metal1 in the layer map and is in neither list")

    for name, layer, datatype in entries:
        if name.split(".")[0] in FRONT_END or name in MARKERS:
            frozen.setdefault((layer, datatype), name)
        elif name.split(".")[0] in INTERCONNECT:
            free.setdefault((layer, datatype), name)
    frozen.update(UNNAMED)
    for number in sorted(set(frozen) & set(free)):
        faults.append(f"GDS layer {number[0]}/{number[1]} is both {frozen[number]} and {free[number]}")
    return frozen, free, faults


def layer_number(entries, name):
    wanted = name if "." in name else name + ".drawing"
    for entry, layer, datatype in entries:
        if entry == wanted:
            return layer, datatype
    raise ReadError(f"layer {wanted} is not in the layer map")


# ============================================================================
# DEF components
# ============================================================================

class Component:
    def __init__(self, words):
        self.name = unescape(words[1])
        self.master = words[2]
        self.status = "UNPLACED"
        self.x = self.y = self.orient = None
        rest = []
        index = 3
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError(f"component {self.name}: location is not '( X Y )'")
                self.status = words[index + 1]
                self.x, self.y = int(words[index + 3]), int(words[index + 4])
                self.orient = words[index + 6]
                index += 7
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] == "UNPLACED":
                index += 2
                continue
            rest.append(word)
            index += 1
        self.other = " ".join(rest)

    def fields(self):
        return {"master": self.master, "status": self.status, "location": (self.x, self.y),
                "orientation": self.orient, "attributes": self.other}


def def_statements(handle, path):
    words = []
    start = None
    for number, line in enumerate(handle, 1):
        if not words and line.lstrip().startswith("#"):
            continue
        for word in line.split():
            if start is None:
                start = number
            if not words and word == "END":
                words = ["END"]
                continue
            if words == ["END"]:
                yield start, ["END", word]
                words, start = [], None
            elif word == ";":
                yield start, words
                words, start = [], None
            elif word.endswith(";"):
                words.append(word[:-1])
                yield start, words
                words, start = [], None
            else:
                words.append(word)
    if words:
        raise ReadError(f"{path}:{start}: file ends inside a statement")


def ends_with_design(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 4096))
        tail = handle.read().decode("ascii", "replace").split()
    return tail[-2:] == ["END", "DESIGN"]


def read_components(path):
    """Header facts and components of a DEF, which is read up to the end of
    its COMPONENTS section."""
    header = {"DESIGN": None, "UNITS": None, "DIEAREA": None, "site": None}
    components = {}
    expected = None
    inside = False
    with open(path) as handle:
        for number, words in def_statements(handle, path):
            try:
                head = words[0]
                if inside:
                    if words == ["END", "COMPONENTS"]:
                        break
                    if head != "-" or len(words) < 3:
                        raise ValueError(f"statement '{' '.join(words[:4])}' in COMPONENTS")
                    component = Component(words)
                    if component.name in components:
                        raise ValueError(f"component {component.name} appears twice")
                    components[component.name] = component
                elif head == "COMPONENTS":
                    expected = int(words[1])
                    inside = True
                elif head == "DESIGN":
                    header["DESIGN"] = words[1]
                elif head == "UNITS":
                    header["UNITS"] = int(words[3])
                elif head == "DIEAREA":
                    header["DIEAREA"] = " ".join(words[1:])
                elif head == "ROW" and header["site"] is None and "STEP" in words:
                    header["site"] = int(words[words.index("STEP") + 1])
            except (ValueError, IndexError) as problem:
                raise ReadError(f"{path}:{number}: {problem or 'statement not read'}")
    if expected is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise ReadError(f"{path}: COMPONENTS announces {expected} and holds {len(components)}")
    if not ends_with_design(path):
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    return header, components


def read_renames(path):
    renames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            columns = line.rstrip("\n").split("\t")
            if len(columns) != 2 or not all(column.strip() for column in columns):
                raise ReadError(f"{path}:{number}: expected two columns, base name and ECO name")
            renames.append((unescape(columns[0].strip()), unescape(columns[1].strip())))
    return renames


def compare_def(base, eco, renames, faults):
    base_header, base_cells = base
    eco_header, eco_cells = eco
    differences = []
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if base_header[key] != eco_header[key]:
            differences.append(f"{key}: base {base_header[key]}, ECO {eco_header[key]}")

    # Rename list
    olds = Counter(old for old, _ in renames)
    news = Counter(new for _, new in renames)
    mapping = {}
    for old, new in renames:
        problem = None
        if olds[old] > 1 or news[new] > 1:
            problem = "listed more than once"
        elif old not in base_cells:
            problem = "base name is not in the base"
        elif new not in eco_cells:
            problem = "new name is not in the ECO"
        elif old in eco_cells:
            problem = "base name is still in the ECO"
        elif new in base_cells:
            problem = "new name is already in the base"
        if problem:
            differences.append(f"rename {old} -> {new}: {problem}")
        else:
            mapping[old] = new

    # Components
    compared = 0
    matched = set()
    for name, cell in base_cells.items():
        target = mapping.get(name, name)
        other = eco_cells.get(target)
        if other is None:
            differences.append(f"{name} ({cell.master}): removed")
            continue
        matched.add(target)
        compared += 1
        ours, theirs = cell.fields(), other.fields()
        for field, value in ours.items():
            if theirs[field] != value:
                differences.append(f"{name} ({cell.master}): {field} {value} in the base, {theirs[field]} in the ECO")
    for name, cell in eco_cells.items():
        if name not in matched:
            differences.append(f"{name} ({cell.master}): added")

    if compared == 0:
        faults.append("no component compared")
    if differences:
        faults.append(f"{len(differences)} DEF differences")
    return {"base": len(base_cells), "eco": len(eco_cells), "compared": compared, "renamed": len(mapping),
            "differences": differences}


# ============================================================================
# GDS
# ============================================================================

def read_gds(path):
    import klayout.db as db
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        raise ReadError(f"{path}: {str(problem).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top cells")
    return layout


def shape_key(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return "polygon " + str(shape.polygon)
    if shape.is_edge():
        return "edge " + str(shape.edge)
    if shape.is_edge_pair():
        return "edge_pair " + str(shape.edge_pair)
    if shape.is_point():
        return "point " + str(shape.point)
    return "shape " + str(shape)


class Picture:
    """One GDS seen through the frozen layers: each cell's own shapes on
    them and its instances of cells that hold any of them."""

    def __init__(self, layout, frozen, free):
        self.layout = layout
        self.top = layout.top_cells()[0].name
        self.numbers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.numbers[index] = (info.layer, info.datatype)
        self.frozen_indexes = [i for i, n in self.numbers.items() if n in frozen]
        self.counts = Counter()
        for cell in layout.each_cell():
            for index, number in self.numbers.items():
                self.counts[number] += cell.shapes(index).size()
        self.unknown = sorted(n for n, count in self.counts.items() if count and n not in frozen and n not in free)

        self.holds = set()
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            own = any(not cell.shapes(i).is_empty() for i in self.frozen_indexes)
            below = any(layout.cell(child).name in self.holds for child in cell.each_child_cell())
            if own or below:
                self.holds.add(cell.name)
        self.cells = {cell.name: cell for cell in layout.each_cell()}

    def shapes(self, name):
        cell = self.cells.get(name)
        result = {}
        if cell is None:
            return result
        for index in self.frozen_indexes:
            keys = Counter(shape_key(shape) for shape in cell.shapes(index).each())
            if keys:
                result[self.numbers[index]] = keys
        return result

    def instances(self, name, kept):
        cell = self.cells[name]
        placed = Counter()
        wiring = 0
        for instance in cell.each_inst():
            child = self.layout.cell(instance.cell_index).name
            if child not in kept:
                wiring += instance.size()
                continue
            key = f"{child} {instance.cplx_trans}"
            if instance.is_regular_array():
                key += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
            placed[key] += 1
        return placed, wiring


def compare_gds(base, eco, frozen, faults):
    differences = []
    if base.layout.dbu != eco.layout.dbu:
        differences.append(f"database unit {base.layout.dbu} in the base, {eco.layout.dbu} in the ECO")
    if base.top != eco.top:
        differences.append(f"top cell {base.top} in the base, {eco.top} in the ECO")

    for picture, which in ((base, "base"), (eco, "ECO")):
        for number in picture.unknown:
            faults.append(f"layer {number[0]}/{number[1]} in the {which} GDS is in neither list")

    # Cells that hold a frozen layer in either file
    kept = base.holds | eco.holds
    for name in sorted(kept):
        if name not in base.cells:
            differences.append(f"cell {name}: added")
        elif name not in eco.cells:
            differences.append(f"cell {name}: removed")
    common = sorted(name for name in kept if name in base.cells and name in eco.cells)

    changed_layers = Counter()
    compared_shapes = 0
    for name in common:
        ours, theirs = base.shapes(name), eco.shapes(name)
        for number in sorted(set(ours) | set(theirs)):
            label = frozen.get(number, f"{number[0]}/{number[1]}")
            added = theirs.get(number, Counter()) - ours.get(number, Counter())
            removed = ours.get(number, Counter()) - theirs.get(number, Counter())
            compared_shapes += sum(ours.get(number, Counter()).values())
            if added or removed:
                changed_layers[number] += 1
                first = next(iter(added or removed))
                differences.append(f"cell {name} {label}: {sum(added.values())} shapes added, "
                                   f"{sum(removed.values())} removed (first: {first})")

    instances = {}
    for name in common:
        ours, base_wiring = base.instances(name, kept)
        theirs, eco_wiring = eco.instances(name, kept)
        if name == base.top:
            instances = {"base": sum(ours.values()), "eco": sum(theirs.values()),
                         "base_wiring": base_wiring, "eco_wiring": eco_wiring}
        added, removed = theirs - ours, ours - theirs
        for key in list(added)[:3]:
            differences.append(f"cell {name}: instance {key} added")
        for key in list(removed)[:3]:
            differences.append(f"cell {name}: instance {key} removed")
        if len(added) + len(removed) > 6:
            differences.append(f"cell {name}: {sum(added.values())} instances added, "
                               f"{sum(removed.values())} removed in all")

    if not common or compared_shapes == 0:
        faults.append("no GDS shape below Metal1 compared")
    if differences:
        faults.append(f"{len(differences)} GDS differences")
    wiring = {"base": len(base.cells) - len(base.holds), "eco": len(eco.cells) - len(eco.holds)}
    return {"cells": len(common), "shapes": compared_shapes, "instances": instances, "wiring": wiring,
            "changed_layers": changed_layers, "differences": differences}


# ============================================================================
# Report
# ============================================================================

def summary(def_result, gds_result, base, eco, frozen, free):
    print(f"{'item':<30} {'base':>9} {'eco':>9}  result")
    if def_result:
        state = "equal" if not def_result["differences"] else f"{len(def_result['differences'])} differences"
        print(f"{'DEF components':<30} {def_result['base']:>9} {def_result['eco']:>9}  {state}, "
              f"{def_result['compared']} compared, {def_result['renamed']} renamed")
    if gds_result:
        top = gds_result["instances"]
        print(f"{'GDS cells below Metal1':<30} {len(base.holds):>9} {len(eco.holds):>9}  "
              f"{gds_result['cells']} compared")
        if top:
            print(f"{'top instances of those cells':<30} {top['base']:>9} {top['eco']:>9}")
            print(f"{'top instances of via cells':<30} {top['base_wiring']:>9} {top['eco_wiring']:>9}  may change")
        print(f"{'via cells':<30} {gds_result['wiring']['base']:>9} {gds_result['wiring']['eco']:>9}  may change")
    print()

    print(f"{'layer':<24} {'gds':>7} {'rule':<7} {'base':>9} {'eco':>9}  cells changed")
    numbers = sorted(set(base.counts) | set(eco.counts))
    for number in numbers:
        if not base.counts[number] and not eco.counts[number]:
            continue
        if number in frozen:
            name, rule = frozen[number], "equal"
            changed = str(gds_result["changed_layers"][number]) if gds_result else "-"
        elif number in free:
            name, rule, changed = free[number], "free", "-"
        else:
            name, rule, changed = "in neither list", "unknown", "-"
        print(f"{name:<24} {number[0]:>3}/{number[1]:<3} {rule:<7} {base.counts[number]:>9} "
              f"{eco.counts[number]:>9}  {changed}")
    unknown = sorted(set(base.unknown) | set(eco.unknown))
    print(f"layers in neither list: {' '.join(f'{n[0]}/{n[1]}' for n in unknown) or 'none'}")
    absent = [n for n in sorted(frozen) if not base.counts[n] and not eco.counts[n]]
    drawn = [f"{frozen[n]} {n[0]}/{n[1]}" for n in absent if frozen[n].endswith(".drawing")]
    print(f"absent from both and held absent: {', '.join(drawn)}, and {len(absent) - len(drawn)} other purposes")
    print()


def run_check(options):
    started = time.time()
    faults = []
    timing = {}
    def_result = gds_result = base_picture = eco_picture = None

    try:
        entries = read_layer_map(options.layers)
    except (OSError, ReadError) as problem:
        print(f"METAL ONLY FAIL: layer map not read ({problem})")
        return 1
    frozen, free, layer_faults = classify(entries)
    faults += layer_faults
    print(f"metal-only comparison, layers below Metal1 read from {options.layers}")
    print(f"front end: {' '.join(FRONT_END)}")
    print(f"markers:   {' '.join(MARKERS)} {' '.join(UNNAMED.values())}")
    print(f"free:      {' '.join(INTERCONNECT)}")
    print()

    # Components
    try:
        base = read_components(options.base_def)
        eco = read_components(options.eco_def)
        renames = read_renames(options.renames)
        def_result = compare_def(base, eco, renames, faults)
    except (OSError, ReadError) as problem:
        faults.append(f"DEF not read ({problem})")
    timing["DEF"] = time.time() - started

    # Layout
    middle = time.time()
    try:
        base_picture = Picture(read_gds(options.base_gds), frozen, free)
        eco_picture = Picture(read_gds(options.eco_gds), frozen, free)
        gds_result = compare_gds(base_picture, eco_picture, frozen, faults)
    except (OSError, ReadError) as problem:
        faults.append(f"GDS not read ({problem})")

    # A GDS that was not written from its DEF places another number of cells.
    if def_result and gds_result and gds_result["instances"]:
        for which, key in (("base", "base"), ("ECO", "eco")):
            if gds_result["instances"][key] != def_result[key]:
                faults.append(f"{which} GDS top places {gds_result['instances'][key]} cells, "
                              f"its DEF {def_result[key]}")
    timing["GDS"] = time.time() - middle

    if base_picture and eco_picture:
        summary(def_result, gds_result, base_picture, eco_picture, frozen, free)
    for result, kind in ((def_result, "DEF"), (gds_result, "GDS")):
        if result and result["differences"]:
            for line in result["differences"][:SHOWN]:
                print(f"{kind} DIFFERENCE: {line}")
            if len(result["differences"]) > SHOWN:
                print(f"{kind} DIFFERENCE: and {len(result['differences']) - SHOWN} more")
    print(f"time: DEF {timing['DEF']:.1f} s, GDS {timing['GDS']:.1f} s, total {time.time() - started:.1f} s")

    if faults:
        print(f"METAL ONLY FAIL: {'; '.join(faults)}")
        return 1
    print(f"METAL ONLY PASS {eco[0]['DESIGN']}: {def_result['compared']} cells equal, {def_result['renamed']} renamed, "
          f"{gds_result['cells']} GDS cells and {gds_result['instances']['eco']} top instances equal below Metal1 "
          f"({gds_result['shapes']} shapes)")
    return 0


# ============================================================================
# Planted faults
# ============================================================================

def move_cell(options):
    header, components = read_components(options.source)
    wanted = unescape(options.instance)
    cell = components.get(wanted)
    if cell is None or cell.status not in ("PLACED", "FIXED"):
        raise ReadError(f"{options.source}: no placed component {options.instance}")
    step = header["site"]
    if not step:
        raise ReadError(f"{options.source}: no ROW with a STEP gives the site width")
    shift = step * options.sites
    place = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
    moved = False
    inside = False
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and not moved and len(words) > 1 and words[0] == "-" and unescape(words[1]) == wanted:
                line, count = place.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + shift}{m.group(3)}", line, 1)
                if count != 1:
                    raise ReadError(f"{options.source}: location of {options.instance} is not on its first line")
                moved = True
            target.write(line)
    print(f"{options.target}: {wanted} ({cell.master}) moved by {options.sites} site(s), "
          f"x {cell.x} -> {cell.x + shift}")


def add_shape(options):
    import klayout.db as db
    number = layer_number(read_layer_map(options.layers), options.layer)
    layout = read_gds(options.source)
    cell = layout.cell(options.cell) if options.cell else layout.top_cells()[0]
    if cell is None:
        raise ReadError(f"{options.source}: no cell {options.cell}")
    box = cell.bbox()
    if box.empty():
        raise ReadError(f"{options.source}: cell {cell.name} is empty")
    size = int(round(0.2 / layout.dbu))
    centre = box.center()
    shape = db.Box(centre.x, centre.y, centre.x + size, centre.y + size)
    cell.shapes(layout.layer(number[0], number[1])).insert(shape)
    layout.write(options.target)
    print(f"{options.target}: box {shape} on {options.layer} {number[0]}/{number[1]} added in cell {cell.name}")


# ============================================================================
# Command line
# ============================================================================

def main():
    default_layers = os.path.join(os.environ.get("PDK_ROOT", ""), DEFAULT_LAYERS)
    parser = argparse.ArgumentParser(description="Metal-only comparison of an ECO top with its base.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare the ECO's DEF and GDS with the base's")
    check.add_argument("--base-def", required=True)
    check.add_argument("--eco-def", required=True)
    check.add_argument("--base-gds", required=True)
    check.add_argument("--eco-gds", required=True)
    check.add_argument("--renames", required=True, help="base name and ECO name, one rename a line")
    check.add_argument("--layers", default=default_layers, help="the kit's KLayout layer map (.lyp)")

    move = commands.add_parser("move-cell", help="copy of a DEF with one component moved along its row")
    move.add_argument("source")
    move.add_argument("target")
    move.add_argument("instance")
    move.add_argument("--sites", type=int, default=1)

    add = commands.add_parser("add-shape", help="copy of a GDS with one box added on a layer")
    add.add_argument("source")
    add.add_argument("target")
    add.add_argument("layer", help="layer name in the layer map, such as Activ or GatPoly.drawing")
    add.add_argument("--cell", help="cell that takes the box, the top cell if not given")
    add.add_argument("--layers", default=default_layers)

    options = parser.parse_args()
    try:
        if options.command == "check":
            try:
                return run_check(options)
            except Exception as problem:
                print(f"METAL ONLY FAIL: check stopped ({type(problem).__name__}: {problem})")
                return 1
        if options.command == "move-cell":
            move_cell(options)
        else:
            add_shape(options)
    except (OSError, ReadError) as problem:
        print(f"metal_only: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
