#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare modules of a level, their ties and reach
# ============================================================================

import argparse
import bisect
import math
import os
import re
import sys
from collections import Counter, defaultdict

# Cells of one module: suffix, kind and master
MODULE = {
    "flop0": ("flop", "sg13g2_sdfrbp_1"),
    "flop1": ("flop", "sg13g2_sdfrbp_1"),
    "mux0":  ("mux", "sg13g2_mux2_1"),
    "mux1":  ("mux", "sg13g2_mux2_1"),
    "nand0": ("nand", "sg13g2_nand2_1"),
    "nand1": ("nand", "sg13g2_nand2_1"),
    "nor0":  ("nor", "sg13g2_nor2_1"),
    "nor1":  ("nor", "sg13g2_nor2_1"),
    "inv0":  ("inv", "sg13g2_inv_1"),
    "inv1":  ("inv", "sg13g2_inv_1"),
    "aoi0":  ("aoi", "sg13g2_a22oi_1"),
    "xor0":  ("xor", "sg13g2_xor2_1"),
    "buf0":  ("buf", "sg13g2_buf_4"),
    "dly0":  ("dly", "sg13g2_dlygate4sd3_1"),
    "low0":  ("tielo", "sg13g2_tielo"),
    "low1":  ("tielo", "sg13g2_tielo"),
    "low2":  ("tielo", "sg13g2_tielo"),
    "low3":  ("tielo", "sg13g2_tielo"),
    "high0": ("tiehi", "sg13g2_tiehi"),
}
KINDS = ("flop", "mux", "nand", "nor", "inv", "aoi", "xor", "buf", "dly", "tielo", "tiehi")
REACH = {
    "flop":   {"flop"},
    "gate":   {"mux", "nand", "nor", "inv", "aoi", "xor"},
    "buffer": {"buf", "dly"},
}
REGIONS = {
    "stawell":      ("north", "spine_west", "spine_east", "hub_south", "hub_channel", "ahb"),
    "stawell_lane": ("core",),
}

# Pins of the spare masters
GATE_INPUTS = {
    "sg13g2_mux2_1": ("A0", "A1", "S"),
    "sg13g2_nand2_1": ("A", "B"),
    "sg13g2_nor2_1": ("A", "B"),
    "sg13g2_inv_1": ("A",),
    "sg13g2_a22oi_1": ("A1", "A2", "B1", "B2"),
    "sg13g2_xor2_1": ("A", "B"),
    "sg13g2_buf_4": ("A",),
    "sg13g2_dlygate4sd3_1": ("A",),
}
GATE_OUTPUT = {"sg13g2_mux2_1": "X", "sg13g2_xor2_1": "X", "sg13g2_buf_4": "X", "sg13g2_dlygate4sd3_1": "X"}
TIE_OUTPUT = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_LOADS = 8

# A module is two adjacent rows of about 41 um, so a cell farther out than
# this has been moved.
MODULE_WIDTH = 60.0

NAME = re.compile(r"spare_([a-z]+(?:_[a-z]+)*)_(\d\d)_(%s)" % "|".join(MODULE))
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
DIODE = re.compile(r"sg13g2_antenna\w*")

SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SKIPPED = {"VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "SPECIALNETS",
           "FILLS", "SLOTS", "STYLES", "PINPROPERTIES", "SCANCHAINS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "COMPONENTMASKSHIFT", "HISTORY"}
DEFAULT_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"


class ReadError(Exception):
    pass


# ============================================================================
# LEF reading
# ============================================================================

def read_lef(paths):
    """Macro sizes and pin directions, and site sizes."""
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if properties or words[0] == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and macro is None and site is None:
                    macro = macros.setdefault(words[1], {"size": None, "pins": {}})
                    macro_name = words[1]
                elif words[0] == "SITE" and macro is None and site is None:
                    site = sites.setdefault(words[1], {"size": None, "class": None})
                    site_name = words[1]
                elif words[0] == "PIN" and macro is not None and pin is None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "SIZE" and (macro is not None and pin is None or site is not None):
                    size = (float(words[1]), float(words[3]))
                    (macro if macro is not None else site)["size"] = size
                elif words[0] == "CLASS" and site is not None:
                    site["class"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and pin is None and words[1] == macro_name:
                        macro = None
                    elif site is not None and words[1] == site_name:
                        site = None
    return macros, sites


# ============================================================================
# DEF reading
# ============================================================================

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.rows = []           # (name, site, x, y, columns, lines, step x, step y)
        self.masters = {}        # instance: master
        self.places = {}         # instance: (status, x, y, orientation)
        self.ports = {}          # pin: (net, direction)
        self.nets = {}           # net: [(instance or PIN, pin)]
        self.uses = {}           # net: USE
        self.pins = defaultdict(dict)   # instance: {pin: net}


def statements(handle, path):
    """(line, words) of every statement. An END line has no semicolon, so it
    is a statement of its own."""
    words = []
    start = None
    for number, line in enumerate(handle, 1):
        if line.lstrip().startswith("#"):
            continue
        for word in line.split():
            if start is None:
                start = number
            if not words and word == "END":
                words = ["END"]
                continue
            if words == ["END"]:
                yield start, ["END", word]
                words = []
                start = None
                continue
            if word == ";":
                yield start, words
                words = []
                start = None
            elif word.endswith(";"):
                words.append(word[:-1])
                yield start, words
                words = []
                start = None
            else:
                words.append(word)
    if words:
        raise ReadError(f"{path}:{start}: file ends inside a statement")


def place_of(words):
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words):
            status = words[index + 1]
            if status in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError("location is not '( X Y )'")
                return status, int(words[index + 3]), int(words[index + 4]), words[index + 6]
            if status == "UNPLACED":
                return status, None, None, None
    return "UNPLACED", None, None, None


def read_def(path, connections=True):
    design = Design()
    section = None
    expected = 0
    found = 0
    complete = False
    with open(path) as handle:
        for number, words in statements(handle, path):
            head = words[0]
            try:
                if head == "END":
                    if words[1] == "DESIGN":
                        complete = True
                        break
                    if words[1] != section:
                        raise ValueError(f"END {words[1]} inside {section or 'no section'}")
                    if section in SECTIONS and found != expected:
                        raise ValueError(f"{section} announces {expected} items and holds {found}")
                    section = None
                elif section in SKIPPED:
                    continue
                elif section is not None:
                    if head != "-" or len(words) < 2:
                        raise ValueError(f"statement '{' '.join(words[:4])}' in {section}")
                    found += 1
                    if section == "COMPONENTS":
                        design.masters[words[1]] = words[2]
                        design.places[words[1]] = place_of(words)
                    elif section == "PINS":
                        net = direction = None
                        for index, word in enumerate(words[:-1]):
                            if word == "+" and words[index + 1] == "NET":
                                net = words[index + 2]
                            elif word == "+" and words[index + 1] == "DIRECTION":
                                direction = words[index + 2]
                        design.ports[words[1]] = (net, direction)
                    elif connections:
                        read_net(design, words)
                elif head in SECTIONS or head in SKIPPED:
                    section = head
                    expected = int(words[1]) if head in SECTIONS else 0
                    found = 0
                elif head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.units = int(words[3])
                elif head == "ROW":
                    read_row(design, words)
                elif head not in HEADER:
                    raise ValueError(f"statement {head} is not read")
            except (ValueError, IndexError) as problem:
                raise ReadError(f"{path}:{number}: {problem or 'statement not read'}")
    if not complete:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    if design.name is None or design.units is None:
        raise ReadError(f"{path}: no DESIGN or UNITS")
    return design


def read_row(design, words):
    columns = lines = 1
    step_x = step_y = 0
    if len(words) > 6 and words[6] == "DO":
        columns, lines = int(words[7]), int(words[9])
        if len(words) > 10 and words[10] == "STEP":
            step_x, step_y = int(words[11]), int(words[12])
    design.rows.append((words[1], words[2], int(words[3]), int(words[4]), columns, lines, step_x, step_y))


def read_net(design, words):
    name = words[1]
    members = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        inside = words[index + 1:end]
        if len(inside) < 2:
            raise ValueError(f"connection of net {name} is not '( INSTANCE PIN )'")
        members.append((inside[0], inside[1]))
        if inside[0] != "PIN":
            design.pins[inside[0]][inside[1]] = name
        index = end + 1
    if index < len(words) and words[index] != "+":
        raise ValueError(f"net {name} has '{words[index]}' among its connections")
    design.nets[name] = members
    for index in range(index, len(words) - 2):
        if words[index] == "+" and words[index + 1] == "USE":
            design.uses[name] = words[index + 2]
            break


# ============================================================================
# Connectivity
# ============================================================================

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.ports.get(pin)
            # A block input drives its net, a block output loads it.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port[1] if port else None, "INOUT")
        master = self.design.masters.get(instance)
        return self.macros.get(master, {"pins": {}})["pins"].get(pin, "INOUT")

    def drivers(self, net):
        return [(i, p) for i, p in self.design.nets.get(net, []) if self.direction(i, p) == "OUTPUT"]

    def loads(self, net):
        """Input pins on a net, without antenna diodes."""
        return [(i, p) for i, p in self.design.nets.get(net, [])
                if self.direction(i, p) != "OUTPUT"
                and not (i != "PIN" and DIODE.fullmatch(self.design.masters.get(i, "")))]

    def net_of(self, instance, pin):
        return self.design.pins.get(instance, {}).get(pin)

    def source(self, net, port):
        """Follows a net back through buffers and inverters. Returns the
        inversion count on reaching the port, or the reason it is not
        reached."""
        inversions = 0
        for _ in range(64):
            if net is None:
                return "no net"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return inversions if pin == port else f"net {net} comes from port {pin}"
            master = self.design.masters[instance]
            if BUFFER.fullmatch(master):
                net = self.net_of(instance, "A")
            elif INVERTER.fullmatch(master):
                inversions += 1
                net = self.net_of(instance, "A")
            elif CLOCK_GATE.fullmatch(master):
                return f"net {net} comes from clock gate {instance}"
            else:
                return f"net {net} is driven by {instance} ({master})"
        return f"net {net} is more than 64 buffers from {port}"

    def chain(self, net):
        """Where a scan output goes, through buffers and delay cells: None if
        only into scan inputs and scan-out ports, else the reason."""
        pending = [net]
        ends = 0
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance == "PIN":
                    ends += 1
                    continue
                master = self.design.masters[instance]
                if pin == "SCD":
                    ends += 1
                elif BUFFER.fullmatch(master) and pin == "A":
                    pending.append(self.net_of(instance, "X"))
                else:
                    return f"net {net} reaches {instance} {pin} ({master})"
        return None if ends else f"net {net} reaches no scan input"


# ============================================================================
# Spare cells
# ============================================================================

class Spare:
    def __init__(self, name, instance, used):
        match = NAME.fullmatch(name)
        self.name = name
        self.instance = instance
        self.region, self.number, self.suffix = match.groups()
        self.module = f"spare_{self.region}_{self.number}"
        self.kind, self.master = MODULE[self.suffix]
        self.used = used
        self.centre = None


def read_used(path):
    """Spare names used by an ECO, each optionally with its new instance name."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 2 or not NAME.fullmatch(words[0]):
                raise ReadError(f"{path}:{number}: expected 'SPARE [INSTANCE]'")
            used[words[0]] = words[-1]
    return used


class Check:
    def __init__(self, level):
        self.level = level
        self.faults = []
        self.kinds = Counter()

    def fault(self, kind, text):
        self.faults.append(text)
        self.kinds[kind] += 1


def find_spares(design, used, check):
    spares = {}
    # A DEF may write the brackets of a hierarchical name escaped.
    for name, instance in list(used.items()):
        escaped = instance.replace("[", "\\[").replace("]", "\\]")
        if instance not in design.masters and escaped in design.masters:
            used[name] = escaped
    renamed = set(used.values()) - set(used)
    for instance in design.masters:
        if instance in renamed:
            continue
        if NAME.fullmatch(instance):
            spares[instance] = Spare(instance, instance, instance in used)
        elif instance.startswith("spare_"):
            check.fault("unknown spare name", f"{instance}: not a spare cell name")
    for name, instance in used.items():
        if instance not in design.masters:
            check.fault("used cell missing", f"{name}: used as {instance}, which is not in the design")
        elif name != instance and name in design.masters:
            check.fault("used cell missing", f"{name}: used as {instance} and still present by its own name")
        else:
            spares[name] = Spare(name, instance, True)
    return spares


def check_modules(design, macros, spares, check, scale):
    modules = defaultdict(dict)
    for spare in spares.values():
        modules[spare.module][spare.suffix] = spare

    regions = defaultdict(set)
    for module in modules:
        region, number = re.fullmatch(r"spare_(\w+)_(\d\d)", module).groups()
        regions[region].add(int(number))
    for region, numbers in sorted(regions.items()):
        if region not in REGIONS.get(check.level, ()):
            check.fault("unknown region", f"region {region}: not a region of {check.level}")
        for number in sorted(set(range(max(numbers) + 1)) - numbers):
            check.fault("missing module", f"spare_{region}_{number:02d}: module missing, "
                                          f"{region} holds {len(numbers)} modules up to {max(numbers):02d}")

    for module, cells in sorted(modules.items()):
        missing = sorted(set(MODULE) - set(cells), key=list(MODULE).index)
        if missing:
            check.fault("incomplete module", f"{module}: {len(missing)} cells missing ({' '.join(missing)})")
        boxes = []
        for suffix, spare in cells.items():
            master = design.masters[spare.instance]
            status, x, y, orientation = design.places[spare.instance]
            if master != spare.master:
                check.fault("wrong master", f"{spare.instance}: {master}, expected {spare.master}")
            if status != "FIXED":
                check.fault("not fixed", f"{spare.instance}: {status}, expected FIXED")
            if x is None:
                continue
            width, height = macros.get(master, {}).get("size") or (0.0, 0.0)
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = x / scale, y / scale
            spare.centre = (left + width / 2, bottom + height / 2)
            boxes.append((left, bottom, left + width, bottom + height))
        if boxes:
            span_x = max(b[2] for b in boxes) - min(b[0] for b in boxes)
            bottoms = sorted({round(b[1], 3) for b in boxes})
            row_height = max(b[3] - b[1] for b in boxes)
            if span_x > MODULE_WIDTH or len(bottoms) > 2 or bottoms[-1] - bottoms[0] > row_height + 0.001:
                check.fault("scattered module", f"{module}: cells span {span_x:.1f} um and rows at "
                                                f"{', '.join(f'{b:.2f}' for b in bottoms)} um")
    return modules


def check_ties(netlist, modules, check):
    for module, cells in sorted(modules.items()):
        for suffix in ("low0", "low1", "low2", "low3", "high0"):
            tie = cells.get(suffix)
            if tie is None or tie.used:
                continue
            net = f"{module}_{suffix}_tie"
            own = netlist.net_of(tie.instance, TIE_OUTPUT[tie.master])
            if own != net:
                check.fault("tie net", f"{tie.instance}: drives {own or 'no net'}, expected {net}")
            if net not in netlist.design.nets:
                check.fault("tie net", f"{net}: no such net")
                continue
            drivers = netlist.drivers(net)
            if drivers != [(tie.instance, TIE_OUTPUT[tie.master])]:
                check.fault("tie net", f"{net}: driven by {', '.join(f'{i} {p}' for i, p in drivers) or 'nothing'}")
            loads = netlist.loads(net)
            if len(loads) > TIE_LOADS:
                check.fault("tie over 8 loads", f"{net}: {len(loads)} loads, at most {TIE_LOADS}")
            members = {cell.instance for cell in cells.values()}
            foreign = [f"port {p}" if i == "PIN" else f"{i} {p}" for i, p in loads if i not in members]
            if foreign:
                check.fault("tie net", f"{net}: feeds {', '.join(foreign[:4])} outside {module}")


def check_inputs(netlist, modules, check, options):
    for module, cells in sorted(modules.items()):
        lows = {f"{module}_low{k}_tie" for k in range(4)}
        for suffix, spare in sorted(cells.items()):
            if spare.used or netlist.design.masters[spare.instance] != spare.master:
                continue
            name = spare.instance
            if spare.kind == "flop":
                check_flop(netlist, module, spare, check, options)
            elif spare.master in GATE_INPUTS:
                for pin in GATE_INPUTS[spare.master]:
                    net = netlist.net_of(name, pin)
                    if net not in lows:
                        check.fault("gate input", f"{name} {pin}: on {net or 'no net'}, expected a tie low of {module}")
                output = GATE_OUTPUT.get(spare.master, "Y")
                net = netlist.net_of(name, output)
                if net is not None and netlist.loads(net):
                    check.fault("output not open", f"{name} {output}: net {net} has {len(netlist.loads(net))} loads")


def check_flop(netlist, module, spare, check, options):
    name = spare.instance
    for pin, net in (("D", f"{module}_low0_tie"), ("RESET_B", f"{module}_high0_tie")):
        if netlist.net_of(name, pin) != net:
            check.fault("flop input", f"{name} {pin}: on {netlist.net_of(name, pin) or 'no net'}, expected {net}")

    for pin, port in (("CLK", options.clock_port), ("SCE", options.scan_enable_port)):
        found = netlist.source(netlist.net_of(name, pin), port)
        if isinstance(found, str):
            check.fault("flop input", f"{name} {pin}: not reached from port {port}, {found}")
        elif found % 2:
            check.fault("flop input", f"{name} {pin}: reached from port {port} through {found} inverters")

    scan_in = netlist.net_of(name, "SCD")
    scan_out = netlist.net_of(name, "Q")
    if options.before_stitch:
        if scan_in is not None and netlist.drivers(scan_in) and scan_in not in {f"{module}_low{k}_tie" for k in range(4)}:
            check.fault("scan", f"{name} SCD: on {scan_in} before the stitch")
        if scan_out is not None and netlist.loads(scan_out):
            check.fault("scan", f"{name} Q: net {scan_out} has loads before the stitch")
    else:
        drivers = netlist.drivers(scan_in) if scan_in else []
        tie = [i for i, p in drivers if i != "PIN" and netlist.design.masters[i] in TIE_OUTPUT]
        if len(drivers) != 1 or tie:
            check.fault("scan", f"{name} SCD: on {scan_in or 'no net'}, "
                                f"driven by {', '.join(f'{i} {p}' for i, p in drivers) or 'nothing'}")
        reason = netlist.chain(scan_out) if scan_out else "Q has no net"
        if reason:
            check.fault("scan", f"{name} Q: not only in a scan chain, {reason}")

    net = netlist.net_of(name, "Q_N")
    if net is not None and netlist.loads(net):
        check.fault("output not open", f"{name} Q_N: net {net} has {len(netlist.loads(net))} loads")


def check_base(path, spares, check):
    """Every spare of the base keeps master, location, orientation and
    status, and the level has no spare that the base lacks."""
    base = read_def(path, connections=False)
    before = {name for name in base.masters if NAME.fullmatch(name)}
    for label, names in (("missing against base", before - set(spares)), ("new against base", set(spares) - before)):
        modules = defaultdict(list)
        for name in names:
            modules[name.rsplit("_", 1)[0]].append(name.rsplit("_", 1)[1])
        for module, suffixes in sorted(modules.items()):
            where = "in the base, not here" if label.startswith("missing") else "here, not in the base"
            check.fault(label, f"{module}: {len(suffixes)} cells {where} ({' '.join(sorted(suffixes))})")
    for name in sorted(before & set(spares)):
        spare = spares[name]
        old = (base.masters[name],) + base.places[name]
        new = (check.design.masters[spare.instance],) + check.design.places[spare.instance]
        if old != new:
            check.fault("moved against base", f"{spare.instance}: {' '.join(map(str, new))}, "
                                              f"base {' '.join(map(str, old))}")


# ============================================================================
# Reach from the rows
# ============================================================================

def segments(design, sites, check):
    scale = design.units
    found = []
    for name, site, x, y, columns, lines, step_x, step_y in design.rows:
        if site not in sites or sites[site]["size"] is None:
            check.fault("unknown site", f"row {name}: site {site} is not in the LEF")
            continue
        if sites[site]["class"] not in (None, "CORE"):
            continue
        width, height = sites[site]["size"]
        for line in range(lines):
            left = x / scale
            bottom = (y + line * step_y) / scale
            right = left + (columns - 1) * step_x / scale + width
            found.append((name, left, right, bottom + height / 2))
    return found


def worst_point(points, left, right, level):
    """Largest distance from a point of the segment (left..right, level) to
    the nearest of points, sorted by x. The squared distance along the line
    is the lower envelope of parabolas of equal curvature, so its maximum
    lies at an end of the segment or where two parabolas cross."""
    hull = []
    starts = []
    for x, y, name in points:
        height = (y - level) ** 2
        if hull and hull[-1][0] == x:
            if height >= hull[-1][1]:
                continue
            hull.pop()
            starts.pop()
        while hull:
            other_x, other_height, _ = hull[-1]
            cross = ((height + x * x) - (other_height + other_x * other_x)) / (2 * (x - other_x))
            if cross <= starts[-1]:
                hull.pop()
                starts.pop()
            else:
                break
        starts.append(cross if hull else -math.inf)
        hull.append((x, height, name))

    best = (-1.0, None, None)
    first = max(bisect.bisect_right(starts, left) - 1, 0)
    for index in range(first, len(hull)):
        begin = max(starts[index], left)
        end = min(starts[index + 1], right) if index + 1 < len(hull) else right
        if begin > right:
            break
        x, height, name = hull[index]
        for at in (begin, end):
            distance = math.sqrt((at - x) ** 2 + height)
            if distance > best[0]:
                best = (distance, at, name)
    return best


def reach(design, sites, spares, check):
    rows = segments(design, sites, check)
    if not rows:
        check.fault("no rows", "no standard-cell rows in the design")
    results = {}
    for group, kinds in REACH.items():
        points = sorted((s.centre[0], s.centre[1], s.instance) for s in spares.values()
                        if s.kind in kinds and s.centre is not None)
        worst = None
        if points:
            for name, left, right, level in rows:
                distance, at, nearest = worst_point(points, left, right, level)
                if worst is None or distance > worst[0]:
                    worst = (distance, name, at, level, nearest)
        results[group] = worst
    return results


# ============================================================================
# Table and summary
# ============================================================================

def um(value):
    return f"{value:.3f}"


def write_table(path, level, design, spares):
    columns = ("level", "region", "module", "instance", "master", "x_um", "y_um", "orientation", "state")
    lines = ["\t".join(columns)]
    for spare in sorted(spares.values(), key=lambda s: (s.region, s.number, list(MODULE).index(s.suffix))):
        status, x, y, orientation = design.places[spare.instance]
        position = (um(x / design.units), um(y / design.units)) if x is not None else ("-", "-")
        lines.append("\t".join((level, spare.region, spare.module, spare.instance,
                                design.masters[spare.instance]) + position
                               + (orientation or "-", "used" if spare.used else "free")))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def summary(level, spares, modules, results, limit):
    counts = defaultdict(Counter)
    for spare in spares.values():
        counts[spare.region][spare.kind] += 1
        counts[spare.region]["used"] += spare.used
    module_count = Counter(m.split("_", 1)[1].rsplit("_", 1)[0] for m in modules)
    print(f"{'region':<12} {'modules':>7} " + " ".join(f"{kind:>5}" for kind in KINDS) + f" {'used':>5}")
    regions = list(REGIONS.get(level, ())) + sorted(set(counts) - set(REGIONS.get(level, ())))
    total = Counter()
    for region in regions:
        total += counts[region]
        print(f"{region:<12} {module_count[region]:>7} " + " ".join(f"{counts[region][k]:>5}" for k in KINDS)
              + f" {counts[region]['used']:>5}")
    print(f"{'total':<12} {len(modules):>7} " + " ".join(f"{total[k]:>5}" for k in KINDS) + f" {total['used']:>5}")
    print()
    print(f"{'reach':<8} {'worst_um':>9} {'limit_um':>9}  row and point (um), nearest spare")
    for group, worst in results.items():
        if worst is None:
            print(f"{group:<8} {'-':>9} {limit:>9.1f}  no spare of this kind")
        else:
            distance, row, at, level_y, nearest = worst
            print(f"{group:<8} {distance:>9.1f} {limit:>9.1f}  {row} ({at:.1f}, {level_y:.2f}), {nearest}")


# ============================================================================
# Commands
# ============================================================================

def run_check(options):
    level = options.level or "?"
    check = Check(level)
    try:
        lefs = options.lef or [os.path.join(os.environ.get("PDK_ROOT", ""), DEFAULT_LEF)]
        macros, sites = read_lef(lefs)
        missing = [m for _, m in MODULE.values() if m not in macros]
        if missing:
            raise ReadError(f"masters {' '.join(sorted(set(missing)))} not in {' '.join(lefs)}")
        used = read_used(options.used) if options.used else {}
        design = read_def(options.def_file)
    except (OSError, ReadError, ValueError) as problem:
        print(f"spare_map: {problem}", file=sys.stderr)
        print(f"SPARE MAP FAIL {level}: input not read ({problem})")
        return 1

    if options.level and design.name != options.level:
        check.fault("wrong design", f"{options.def_file}: design {design.name}, expected {options.level}")
    check.level = level = design.name
    check.design = design
    netlist = Netlist(design, macros)
    spares = find_spares(design, used, check)
    if not spares:
        check.fault("no spares", f"{options.def_file}: no spare cells")
    modules = check_modules(design, macros, spares, check, design.units)
    check_ties(netlist, modules, check)
    check_inputs(netlist, modules, check, options)
    if options.base:
        try:
            check_base(options.base, spares, check)
        except (OSError, ReadError) as problem:
            check.fault("base not read", f"{problem}")

    results = reach(design, sites, spares, check)
    for group, worst in results.items():
        if worst is None:
            check.fault("kind missing", f"no spare {group} in the design")
        elif worst[0] > options.limit:
            check.fault(f"{group} reach over limit", f"row {worst[1]} at ({worst[2]:.1f}, {worst[3]:.2f}) um is "
                                                     f"{worst[0]:.1f} um from the nearest spare {group}, limit "
                                                     f"{options.limit:.1f} um")
    if options.table:
        write_table(options.table, level, design, spares)

    summary(level, spares, modules, results, options.limit)
    print()
    for fault in check.faults[:200]:
        print(f"FAULT: {fault}")
    if len(check.faults) > 200:
        print(f"FAULT: and {len(check.faults) - 200} more")
    if check.faults:
        reasons = ", ".join(f"{count} {kind}" for kind, count in check.kinds.items())
        print(f"SPARE MAP FAIL {level}: {reasons}")
        return 1
    used_count = sum(spare.used for spare in spares.values())
    reach_text = " ".join(f"{group} {worst[0]:.1f}" for group, worst in results.items())
    print(f"SPARE MAP PASS {level}: {len(modules)} modules, {len(spares)} cells, {used_count} used, "
          f"reach {reach_text} um, limit {options.limit:.0f} um")
    return 0


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


def edit_def(source, target, drop_components=(), drop_nets=(), remove=(), add=None):
    """Copies a DEF line by line, leaving out components and nets, taking
    connections (instance, pin) out of their nets and adding one to a net."""
    counts = {"COMPONENTS": 0, "NETS": 0}
    taken = Counter()

    def strip(match):
        if (match.group(1), match.group(2)) in remove or match.group(1) in remove:
            taken[match.group(1)] += 1
            return ""
        return match.group(0)

    added = False
    section = None
    skipping = False
    with open(source) as handle, open(target + ".part", "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and section is None:
                section = words[0]
                dropped = drop_components if section == "COMPONENTS" else drop_nets
                line = f"{section} {int(words[1]) - len(dropped)} ;\n"
            elif words[:1] == ["END"] and words[1:2] == [section]:
                section = None
            elif section is not None and words[:1] == ["-"]:
                dropped = drop_components if section == "COMPONENTS" else drop_nets
                skipping = words[1] in dropped
                if skipping:
                    counts[section] += 1
            if section == "NETS" and not skipping and remove:
                edited = CONNECTION.sub(strip, line)
                if edited != line:
                    line = edited if edited.strip() else ""
            if section == "NETS" and add is not None and words[:1] == ["-"] and words[1] == add[0] and not skipping:
                line = line.replace(f"- {add[0]}", f"- {add[0]} ( {add[1]} {add[2]} )", 1)
                added = True
            if not skipping:
                out.write(line)
            if skipping and line.rstrip().endswith(";"):
                skipping = False
    if counts["COMPONENTS"] != len(drop_components) or counts["NETS"] != len(drop_nets) or \
            (add is not None and not added):
        os.remove(target + ".part")
        raise ReadError(f"{source}: edit incomplete ({counts['COMPONENTS']} of {len(drop_components)} components, "
                        f"{counts['NETS']} of {len(drop_nets)} nets, pin added {added})")
    os.replace(target + ".part", target)
    return taken


def drop_module(options):
    design = read_def(options.source)
    names = {f"{options.module}_{suffix}" for suffix in MODULE} & set(design.masters)
    if not names:
        raise ReadError(f"{options.source}: no cells of {options.module}")
    nets = {net for net, members in design.nets.items()
            if members and all(instance in names for instance, _ in members)}
    taken = edit_def(options.source, options.target, drop_components=names, drop_nets=nets, remove=names)
    print(f"{options.target}: {len(names)} cells of {options.module} removed, {len(nets)} of their nets removed, "
          f"{sum(taken.values())} connections taken off other nets")
    return 0


def move_pin(options):
    design = read_def(options.source)
    if options.instance not in design.masters:
        raise ReadError(f"{options.source}: no instance {options.instance}")
    if options.net not in design.nets:
        raise ReadError(f"{options.source}: no net {options.net}")
    before = design.pins.get(options.instance, {}).get(options.pin)
    taken = edit_def(options.source, options.target, remove={(options.instance, options.pin)},
                     add=(options.net, options.instance, options.pin))
    if sum(taken.values()) != (before is not None):
        os.remove(options.target)
        raise ReadError(f"{options.source}: {sum(taken.values())} connections of {options.instance} {options.pin}")
    print(f"{options.target}: {options.instance} {options.pin} moved from {before or 'no net'} to {options.net}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare modules of a routed level.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="check the spare modules of a DEF and write the spare table")
    check.add_argument("def_file", metavar="DEF")
    check.add_argument("--level", help="design name that the DEF must hold")
    check.add_argument("--limit", type=float, required=True, help="largest distance (um) from a row to a spare")
    check.add_argument("--table", help="spare table to write (TSV)")
    check.add_argument("--used", help="spare cells used by an ECO, one a line, optionally with the new name")
    check.add_argument("--base", help="DEF whose spare cells must be found unmoved")
    check.add_argument("--lef", action="append", help="cell LEF (default the kit's standard cells)")
    check.add_argument("--clock-port", default="dsp_clk")
    check.add_argument("--scan-enable-port", default="scan_en")
    check.add_argument("--before-stitch", action="store_true",
                       help="the scan chains are not stitched yet, so SCD and Q are open")

    drop = commands.add_parser("drop-module", help="copy of a DEF without one spare module")
    drop.add_argument("source")
    drop.add_argument("target")
    drop.add_argument("module")

    move = commands.add_parser("move-pin", help="copy of a DEF with one pin moved to another net")
    move.add_argument("source")
    move.add_argument("target")
    move.add_argument("instance")
    move.add_argument("pin")
    move.add_argument("net")
    options = parser.parse_args()

    if options.command == "check":
        try:
            return run_check(options)
        except Exception as problem:
            # A crash must read as a failure, never as a missing verdict.
            print(f"SPARE MAP FAIL {options.level or '?'}: check stopped ({type(problem).__name__}: {problem})")
            raise
    try:
        return drop_module(options) if options.command == "drop-module" else move_pin(options)
    except (OSError, ReadError) as problem:
        print(f"spare_map: {problem}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
