#!/usr/bin/env python3
# ============================================================================
# eco_map.py : ECO logic mapped onto free spare cells
# ============================================================================

import argparse
import math
import os
import random
import re
import sys


# Spare flops are scan flops; the ECO logic's plain flops take them, and
# their scan pins stay in the chain.
FLOP_MASTERS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}

# Spare masters that can stand for a cell of the logic, with the pin each
# of its pins takes. A spare input that no pin takes stays on its module's
# tie low, so a22oi with B1 and B2 low is a nand2 and nor2 with B low an
# inverter.
# Pins named in the third field move to the module's own tie high: a mux2
# with A1 high is an or2, an xor2 with B high an inverter.
STANDS_FOR = {
    "sg13g2_dfrbp_1": [("sg13g2_sdfrbp_1", {"CLK": "CLK", "D": "D", "RESET_B": "RESET_B", "Q": "Q", "Q_N": "Q_N"}, ())],
    "sg13g2_nand2_1": [("sg13g2_nand2_1", {"A": "A", "B": "B", "Y": "Y"}, ()),
                       ("sg13g2_a22oi_1", {"A": "A1", "B": "A2", "Y": "Y"}, ())],
    "sg13g2_nor2_1":  [("sg13g2_nor2_1", {"A": "A", "B": "B", "Y": "Y"}, ())],
    "sg13g2_inv_1":   [("sg13g2_inv_1", {"A": "A", "Y": "Y"}, ()),
                       ("sg13g2_nor2_1", {"A": "A", "Y": "Y"}, ()),
                       ("sg13g2_xor2_1", {"A": "A", "Y": "X"}, ("B",))],
    "sg13g2_and2_1":  [("sg13g2_mux2_1", {"A": "S", "B": "A1", "X": "X"}, ())],
    "sg13g2_or2_1":   [("sg13g2_mux2_1", {"A": "S", "B": "A0", "X": "X"}, ("A1",))],
    "sg13g2_mux2_1":  [("sg13g2_mux2_1", {"A0": "A0", "A1": "A1", "S": "S", "X": "X"}, ())],
    "sg13g2_a22oi_1": [("sg13g2_a22oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "Y"}, ())],
    "sg13g2_xor2_1":  [("sg13g2_xor2_1", {"A": "A", "B": "B", "X": "X"}, ())],
    "sg13g2_buf_4":   [("sg13g2_buf_4", {"A": "A", "X": "X"}, ())],
}


def pin_map(cell_master, spare_master):
    for master, pins, high in STANDS_FOR[cell_master]:
        if master == spare_master:
            return pins
    return None


def high_pins(cell_master, spare_master):
    for master, pins, high in STANDS_FOR[cell_master]:
        if master == spare_master:
            return high
    return ()


def fail(message):
    print(f"ECO MAP FAIL: {message}")
    sys.exit(1)


# ============================================================================
# ECO logic netlist
# ============================================================================

def read_logic(path, module):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, re.S)
    if not found:
        fail(f"no module {module} in {path}")
    body = found.group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = []
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", body):
        assigns.append((net_name(left), net_name(right.strip())))
    cells = []
    for master, name, pins in re.findall(r"\b(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net_name(net)
        cells.append({"name": name.lstrip("\\").strip(), "master": master, "pins": connections})
    if not cells:
        fail(f"no cells in {module}")
    return ports, assigns, cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return re.sub(r"\s+", "", text)


# ============================================================================
# Base layout
# ============================================================================

def unescape(name):
    return name.replace("\\", "")


def read_def_places(path):
    # Instance places in um, the net on each instance pin, and each net's
    # count of input pins (pins named as the kit's outputs excluded)
    places = {}
    nets_of = {}
    units = 1000.0
    section = None
    net = None
    connecting = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "NETS":
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "components" and words[0] == "-":
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[unescape(words[1])] = (int(found.group(1)) / units, int(found.group(2)) / units)
        elif section == "nets":
            if words[0] == "-":
                net = unescape(words[1])
                nets_of[("__loads__", net)] = 0
                connecting = True
            if net is None:
                continue
            text = line
            if "+" in line:
                text = line.split("+", 1)[0]
                connecting_after = False
            else:
                connecting_after = connecting
            if not connecting:
                text = ""
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                if instance == "PIN":
                    continue
                nets_of[(unescape(instance), pin)] = net
                if pin not in ("X", "Y", "Q", "Q_N", "L_LO", "L_HI"):
                    nets_of[("__loads__", net)] += 1
            connecting = connecting_after
            if line.rstrip().endswith(";"):
                net = None
    if not places:
        fail(f"no placed instances in {path}")
    return places, nets_of


# ============================================================================
# Cut points and spares
# ============================================================================

def read_points(path):
    points = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: cannot read '{line}'")
        port, direction, pin, pattern = fields
        points.append((port, direction, pin, pattern))
    return points


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "level":
            header = fields
            continue
        row = dict(zip(header, fields))
        spares.append(row)
    if not spares:
        fail(f"no spares in {path}")
    return spares


def glob_match(pattern, names):
    expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    return sorted(name for name in names if expression.match(name))


# ============================================================================
# Mapping
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logic")
    parser.add_argument("--module", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", required=True, help="instance path of the module in the patched RTL")
    parser.add_argument("--registers", required=True, help="patched netlist, for the flops' names")
    parser.add_argument("--reset-limit", type=int, default=8)
    parser.add_argument("--critical", action="append", default=[], help="output port whose paths weigh more")
    parser.add_argument("--critical-from", action="append", default=[], help="input port where critical paths start")
    parser.add_argument("--critical-weight", type=float, default=8.0)
    parser.add_argument("--depth-weight", type=float, default=0.0)
    parser.add_argument("--buffer-length", type=float, default=600.0,
                        help="a net of the logic longer than this gets a spare buffer at its driver, um")
    parser.add_argument("--reach", type=float, default=300.0, help="net length that a size-1 gate drives, um")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--critical-radius", type=float, default=500.0, help="zone of the critical cone, um")
    parser.add_argument("--radius", type=float, default=1100.0, help="zone of the other cells, um")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--steps", type=int, default=600000)
    parser.add_argument("--start-temperature", type=float, default=3000.0)
    parser.add_argument("--end-temperature", type=float, default=1.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--used", required=True)
    args = parser.parse_args()

    ports, assigns, cells = read_logic(args.logic, args.module)
    points = read_points(args.points)
    spares = read_spares(args.spares)
    places, nets_of = read_def_places(args.def_file)

    # Every port of the logic has one cut point.
    by_port = {}
    for port, direction, pin, pattern in points:
        if port not in ports:
            fail(f"cut point {port} is no port of {args.module}")
        if ports[port] != direction:
            fail(f"cut point {port} is an {ports[port]}, listed as {direction}")
        matches = glob_match(pattern, places)
        if not matches:
            fail(f"cut point {port}: no instance {pattern}")
        if direction == "input" and len(matches) != 1:
            fail(f"cut point {port}: {len(matches)} instances for an input")
        by_port[port] = (direction, pin, matches)
    for port in ports:
        if port not in by_port:
            fail(f"port {port} has no cut point")

    def port_points_of(port):
        return [places[name] for name in by_port[port][2]]

    # Nets of the logic that are plain copies of another
    alias = {}
    for left, right in assigns:
        alias[left] = right

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # The patched netlist's names for the logic's flops
    # The register keeps its source name; the part after '$' follows the
    # reset's polarity inside each netlist and may differ.
    patched = open(args.registers).read()
    flop_names = {}
    for cell in cells:
        if cell["master"] in FLOP_MASTERS:
            register = args.prefix + "." + cell["name"].split("$", 1)[0]
            found = re.findall(r"\\(" + re.escape(register) + r"\$\S*) ", patched)
            if len(found) != 1:
                fail(f"{len(found)} registers {register} in {args.registers}")
            flop_names[cell["name"]] = found[0]

    # Base positions of the cut points
    def centre(names):
        xs = [places[name][0] for name in names]
        ys = [places[name][1] for name in names]
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    port_place = {port: centre(matches) for port, (direction, pin, matches) in by_port.items()}

    # Nets of the logic and their ends
    drivers = {}
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if pin in ("X", "Y", "Q", "Q_N"):
                drivers[net] = (cell["name"], pin)
            else:
                loads.setdefault(net, []).append((cell["name"], pin))

    # Free spares by master
    free = {}
    for spare in spares:
        if spare["state"] != "free":
            continue
        free.setdefault(spare["master"], []).append(spare)

    # Each cell goes to the free spare of its master nearest to its wanted
    # place, the mean of its ends' places, refined over a few rounds as the
    # logic's own cells find their spares.
    position = {}
    for cell in cells:
        ends = []
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if net in port_place:
                ends.append(port_place[net])
        position[cell["name"]] = centre_of(ends) if ends else None
    fallback = centre_of(list(port_place.values()))
    for cell in cells:
        if position[cell["name"]] is None:
            position[cell["name"]] = fallback

    # Nets behind the outputs named as critical, back to the registers and
    # ports, weigh more, so that their cells take the nearest spares.
    # Only the nets on paths from the critical inputs count, not those from
    # registers that merely join them.
    behind = set()
    cell_by_name = {cell["name"]: cell for cell in cells}
    pending = [resolve(port) for port in args.critical]
    while pending:
        net = pending.pop()
        if net in behind:
            continue
        behind.add(net)
        if net in drivers:
            name, pin = drivers[net]
            if cell_by_name[name]["master"] in FLOP_MASTERS:
                continue
            for other_pin, other in cell_by_name[name]["pins"].items():
                if other_pin not in ("X", "Y", "Q", "Q_N"):
                    pending.append(resolve(other))
    ahead = set()
    pending = [resolve(port) for port in args.critical_from]
    while pending:
        net = pending.pop()
        if net in ahead:
            continue
        ahead.add(net)
        for name, pin in loads.get(net, []):
            if cell_by_name[name]["master"] in FLOP_MASTERS:
                continue
            for other_pin, other in cell_by_name[name]["pins"].items():
                if other_pin in ("X", "Y"):
                    pending.append(resolve(other))
    critical = behind & ahead

    # Gates on the deepest paths weigh more too: a net's depth is the most
    # gates on a path through it, from a port or register to a port or
    # register.
    def gate(name):
        return cell_by_name[name]["master"] not in FLOP_MASTERS

    depth_in = {}

    def arrive(net):
        if net in depth_in:
            return depth_in[net]
        depth_in[net] = 0
        if net in drivers and gate(drivers[net][0]):
            name = drivers[net][0]
            depth_in[net] = 1 + max([arrive(resolve(other)) for pin, other in cell_by_name[name]["pins"].items()
                                     if pin not in ("X", "Y")] or [0])
        return depth_in[net]

    depth_out = {}

    def leave(net):
        if net in depth_out:
            return depth_out[net]
        depth_out[net] = 0
        best = 0
        for name, pin in loads.get(net, []):
            if gate(name):
                for other_pin, other in cell_by_name[name]["pins"].items():
                    if other_pin in ("X", "Y"):
                        best = max(best, 1 + leave(resolve(other)))
        depth_out[net] = best
        return best

    depth = {net: arrive(net) + leave(net) for net in set(drivers) | set(loads)}
    deepest = max(depth.values()) or 1

    # Each cell keeps to a zone: the critical cone near the centre of the
    # critical ports' cut points, the rest near the other ports' centre, so
    # that the logic does not spread over modules far from where it works.
    critical_cells = {drivers[net][0] for net in critical if net in drivers
                      and cell_by_name[drivers[net][0]]["master"] not in FLOP_MASTERS}
    critical_ports = set(args.critical) | set(args.critical_from)
    other_centre = centre_of([point for port, (direction, pin, matches) in by_port.items()
                              if port not in critical_ports and port not in ("clk", "rst_n")
                              for point in port_points_of(port)])

    # A critical cell's zone is centred on the critical ports that its own
    # paths join, so that each critical group stays at its own cut points.
    def reach(name, forward):
        seen = set()
        ports = set()
        pending = [name]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in cell_by_name[current]["pins"].items():
                net = resolve(net)
                is_output = pin in ("X", "Y", "Q", "Q_N")
                if is_output != forward:
                    continue
                if net in critical_ports:
                    ports.add(net)
                if forward:
                    following = [other for other, other_pin in loads.get(net, [])]
                else:
                    following = [drivers[net][0]] if net in drivers else []
                for other in following:
                    if other in critical_cells:
                        pending.append(other)
        return ports

    critical_centres = {}
    for name in critical_cells:
        ports = reach(name, True) | reach(name, False)
        critical_centres[name] = centre_of([point for port in ports for point in port_points_of(port)])

    def in_zone(name, spare):
        x, y = float(spare["x_um"]), float(spare["y_um"])
        if name in critical_cells:
            cx, cy = critical_centres[name]
            return math.hypot(x - cx, y - cy) <= args.critical_radius
        cx, cy = other_centre
        return math.hypot(x - cx, y - cy) <= args.radius

    chosen = {}
    outside = set()
    for round_index in range(4):
        taken = set()
        chosen = {}
        order = sorted(cells, key=lambda cell: (cell["master"] not in FLOP_MASTERS, cell["name"] not in critical_cells,
                                                cell["name"]))
        for cell in order:
            if cell["master"] not in STANDS_FOR:
                fail(f"no spare stands for {cell['master']} ({cell['name']})")
            options = [spare for master, pins, high in STANDS_FOR[cell["master"]]
                       for spare in free.get(master, []) if spare["instance"] not in taken
                       and in_zone(cell["name"], spare)]
            if not options:
                # Past its zone, a cell takes the nearest free spare anywhere.
                outside.add(cell["name"])
                options = [spare for master, pins, high in STANDS_FOR[cell["master"]]
                           for spare in free.get(master, []) if spare["instance"] not in taken]
            if not options:
                fail(f"no free spare left for {cell['name']} ({cell['master']})")
            x, y = position[cell["name"]]
            best = min(options, key=lambda spare: (math.hypot(float(spare["x_um"]) - x, float(spare["y_um"]) - y),
                                                   spare["instance"]))
            chosen[cell["name"]] = best
            taken.add(best["instance"])
        for cell in cells:
            ends = []
            for pin, net in cell["pins"].items():
                net = resolve(net)
                if net in port_place:
                    ends.append(port_place[net])
                for other, other_pin in loads.get(net, []) + ([drivers[net]] if net in drivers else []):
                    if other != cell["name"]:
                        spare = chosen[other]
                        ends.append((float(spare["x_um"]), float(spare["y_um"])))
            if ends:
                position[cell["name"]] = centre_of(ends)

    # The greedy choice is then improved by moves to free spares and swaps
    # between cells of one master, while the summed half perimeter of the
    # logic's nets falls.
    port_points = {port: [places[name] for name in matches] for port, (direction, pin, matches) in by_port.items()}
    cell_nets = {}
    net_cells = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if cell["master"] in FLOP_MASTERS and pin in ("CLK", "RESET_B"):
                continue
            cell_nets.setdefault(cell["name"], set()).add(net)
            net_cells.setdefault(net, set()).add(cell["name"])

    def spare_point(spare):
        return (float(spare["x_um"]), float(spare["y_um"]))


    def net_length(net):
        points = [spare_point(chosen[name]) for name in net_cells[net]] + port_points.get(net, [])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        weight = args.critical_weight if net in critical else 1.0 + args.depth_weight * (depth.get(net, 0) / deepest) ** 2
        length = max(xs) - min(xs) + max(ys) - min(ys)
        # A net over the reach of a size-1 driver costs more than its length.
        return weight * (length + max(0.0, length - args.reach) ** 2 / args.reach)

    def cell_cost(name):
        return sum(net_length(net) for net in cell_nets.get(name, ()))

    holder = {spare["instance"]: name for name, spare in chosen.items()}
    master_of = {cell["name"]: cell["master"] for cell in cells}
    candidates = {cell["name"]: [spare for master, pins, high in STANDS_FOR[cell["master"]] for spare in free.get(master, [])
                                 if cell["name"] in outside or in_zone(cell["name"], spare)]
                  for cell in cells}
    if outside:
        print(f"ECO MAP: {len(outside)} cells found no free spare in their zone: {' '.join(sorted(outside))}")
    names = sorted(cell["name"] for cell in cells)
    start_cost = sum(net_length(net) for net in net_cells)

    # Annealing: a cell moves to a free spare of its master or swaps with
    # the cell on it; a move that costs more is taken with the usual
    # probability, which falls as the temperature does. The seed is fixed,
    # so the choice repeats.
    generator = random.Random(args.seed)
    cost = start_cost
    best_cost = cost
    best = dict(chosen)
    temperature = args.start_temperature
    steps = args.steps
    for step in range(steps):
        name = generator.choice(names)
        spare = generator.choice(candidates[name])
        mine = chosen[name]
        if spare["instance"] == mine["instance"]:
            continue
        other = holder.get(spare["instance"])
        if other and pin_map(master_of[other], mine["master"]) is None:
            continue
        before = cell_cost(name) + (cell_cost(other) if other else 0)
        chosen[name] = spare
        if other:
            chosen[other] = mine
        delta = cell_cost(name) + (cell_cost(other) if other else 0) - before
        if delta <= 0 or generator.random() < math.exp(-delta / max(temperature, 1e-9)):
            holder.pop(mine["instance"], None)
            holder[spare["instance"]] = name
            if other:
                holder[mine["instance"]] = other
            cost += delta
            if cost < best_cost - 1e-6:
                best_cost = cost
                best = dict(chosen)
        else:
            chosen[name] = mine
            if other:
                chosen[other] = spare
        temperature = args.start_temperature * (args.end_temperature / args.start_temperature) ** ((step + 1) / steps)
    chosen = best
    if args.verbose:
        for net in sorted(net_cells, key=lambda net: -net_length(net))[:15]:
            print(f"ECO MAP:   {net:28s} cost {net_length(net):9.0f} critical {net in critical} depth {depth.get(net, 0)}")
    longest = max(net_length(net) / (args.critical_weight if net in critical else 1.0) for net in net_cells)
    print(f"ECO MAP: cost {start_cost:.0f} after the greedy choice, {best_cost:.0f} after annealing, "
          f"{len(critical)} nets critical, longest net {longest:.0f} um")

    # Long nets that a cell of the logic drives get a spare buffer beside
    # their driver, the longest first, while free buffers last.
    def plain_length(net):
        points = [spare_point(chosen[name]) for name in net_cells[net]] + port_points.get(net, [])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    used_now = {spare["instance"] for spare in chosen.values()}
    buffered = 0
    long_nets = sorted((net for net in net_cells if net in drivers and net not in by_port),
                       key=lambda net: (-plain_length(net), net))
    for net in long_nets:
        length = plain_length(net)
        if length <= args.buffer_length:
            break
        driver, driver_pin = drivers[net]
        x, y = spare_point(chosen[driver])
        options = [spare for spare in free.get("sg13g2_buf_4", []) if spare["instance"] not in used_now]
        if len(options) <= 1:
            print(f"ECO MAP: no spare buffer left for {net} ({length:.0f} um)")
            break
        spare = min(options, key=lambda spare: (math.hypot(float(spare["x_um"]) - x, float(spare["y_um"]) - y),
                                                spare["instance"]))
        if math.hypot(float(spare["x_um"]) - x, float(spare["y_um"]) - y) > args.reach / 2:
            print(f"ECO MAP: no spare buffer near the driver of {net} ({length:.0f} um)")
            continue
        name = f"buffer_{buffered}"
        buffered += 1
        outlet = f"{net}_buffered"
        for cell in cells:
            if cell["name"] == driver:
                continue
            for pin, pin_net in list(cell["pins"].items()):
                if resolve(pin_net) == net:
                    cell["pins"][pin] = outlet
        cells.append({"name": name, "master": "sg13g2_buf_4", "pins": {"A": net, "X": outlet}})
        cell_by_name[name] = cells[-1]
        chosen[name] = spare
        used_now.add(spare["instance"])
        drivers[outlet] = (name, "X")
        loads[outlet] = [(other, pin) for other, pin in loads.get(net, []) if other != name]
        loads[net] = [(name, "A")]
        net_cells[outlet] = (net_cells[net] - {driver}) | {name}
        net_cells[net] = {driver, name}
        print(f"ECO MAP: {net} ({length:.0f} um) buffered by {spare['instance']}")

    # ========================================================================
    # Rewiring commands
    # ========================================================================

    lines = []
    lines.append("# Generated by scripts/eco_map.py from the ECO logic, its cut points and the spare table")
    lines.append("set eco_nets {}")
    lines.append("set eco_cells {}")
    new_nets = {}

    def net_for(net):
        net = resolve(net)
        if net in by_port:
            direction, pin, matches = by_port[net]
            if direction == "input":
                return f"[base_net {{{matches[0]}}} {pin}]"
        if net in flop_outputs:
            return f"[base_net {{{flop_outputs[net]}}} Q]"
        if net not in new_nets:
            new_nets[net] = f"eco_{args.module}_{len(new_nets)}"
            lines.append(f"new_net {new_nets[net]}")
        return f"[find_net {new_nets[net]}]"

    record = []
    used = []
    flop_outputs = {}
    for cell in cells:
        if cell["master"] in FLOP_MASTERS:
            for pin, net in cell["pins"].items():
                if pin == "Q":
                    flop_outputs[resolve(net)] = chosen[cell["name"]]["instance"]
    for cell in cells:
        spare = chosen[cell["name"]]
        instance = spare["instance"]
        used.append(f"{instance} {flop_names[cell['name']]}" if cell["name"] in flop_names else instance)
        lines.append(f"free_spare {{{instance}}}")
        for pin, net in sorted(cell["pins"].items()):
            if cell["master"] in FLOP_MASTERS and pin == "Q":
                # The spare's Q keeps its scan chain net, which the logic's
                # loads then join.
                flop_outputs[resolve(net)] = instance
                continue
            if cell["master"] in FLOP_MASTERS and pin == "CLK":
                if resolve(net) != "clk":
                    fail(f"flop {cell['name']} is clocked by {net}, not clk")
                continue
            if cell["master"] in FLOP_MASTERS and pin == "RESET_B":
                continue
            spare_pin = pin_map(cell["master"], spare["master"])[pin]
            lines.append(f"rewire {{{instance}}} {spare_pin} {net_for(net)}")
        for spare_pin in high_pins(cell["master"], spare["master"]):
            lines.append(f"rewire {{{instance}}} {spare_pin} [find_net {{{spare['module']}_high0_tie}}]")
        rename = flop_names.get(cell["name"], "")
        record.append((cell["name"], cell["master"], instance, spare["master"], spare["region"],
                       spare["x_um"], spare["y_um"], rename))

    # Outputs of the logic take the cut point's loads.
    for port, (direction, pin, matches) in sorted(by_port.items()):
        if direction != "output":
            continue
        net = resolve(port)
        if net not in new_nets:
            fail(f"output {port} is driven by no cell of the logic")
        for instance in matches:
            lines.append(f"rewire {{{instance}}} {pin} [find_net {new_nets[net]}]")

    # The flops' reset comes from the register block's synchronized reset,
    # through a spare buffer where that net has no room for six more loads.
    flop_cells = [cell for cell in cells if cell["master"] in FLOP_MASTERS]
    direction, pin, matches = by_port["rst_n"]
    source = matches[0]
    reset_net = nets_of.get((source, pin))
    if reset_net is None:
        fail(f"{source}/{pin} is on no net")
    reset_loads = nets_of.get(("__loads__", reset_net), 0)
    through_buffer = reset_loads + len(flop_cells) > args.reset_limit
    if through_buffer:
        sx, sy = centre_of([(float(chosen[c["name"]]["x_um"]), float(chosen[c["name"]]["y_um"])) for c in flop_cells])
        taken = {row[2] for row in record}
        options = [spare for spare in free.get("sg13g2_buf_4", []) if spare["instance"] not in taken]
        if not options:
            fail("no free spare buffer for the floor register's reset")
        buffer = min(options, key=lambda spare: (math.hypot(float(spare["x_um"]) - sx, float(spare["y_um"]) - sy),
                                                 spare["instance"]))
        used.append(buffer["instance"])
        record.append(("reset_buffer", "sg13g2_buf_4", buffer["instance"], "sg13g2_buf_4", buffer["region"],
                       buffer["x_um"], buffer["y_um"], ""))
        lines.append(f"free_spare {{{buffer['instance']}}}")
        lines.append(f"rewire {{{buffer['instance']}}} A [base_net {{{source}}} {pin}]")
        lines.append(f"new_net eco_{args.module}_reset")
        lines.append(f"rewire {{{buffer['instance']}}} X [find_net eco_{args.module}_reset]")
        reset_text = f"[find_net eco_{args.module}_reset]"
    else:
        reset_text = f"[base_net {{{source}}} {pin}]"
    for cell in flop_cells:
        lines.append(f"rewire {{{chosen[cell['name']]['instance']}}} RESET_B {reset_text}")

    # Flops take the patched netlist's names, which no mask carries.
    # The database keeps the brackets of hierarchical names escaped, as the
    # base's own registers have them, so that they never read as bus bits.
    for cell in flop_cells:
        escaped = flop_names[cell["name"]].replace("[", "\\[").replace("]", "\\]")
        lines.append(f"rename_spare {{{chosen[cell['name']]['instance']}}} {{{escaped}}}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.record, "w") as out:
        out.write("# Generated by scripts/eco_map.py: ECO cells and the spares they use\n")
        out.write("cell\tmaster\tspare\tspare_master\tregion\tx_um\ty_um\trenamed\n")
        for row in record:
            out.write("\t".join(str(field) for field in row) + "\n")
    with open(args.used, "w") as out:
        out.write("\n".join(used) + "\n")

    kinds = {}
    for row in record:
        kinds[row[3]] = kinds.get(row[3], 0) + 1
    summary = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
    print(f"ECO MAP: {len(record)} spares ({summary}), {len(new_nets)} new nets, "
          f"reset {'through ' + record[-1][2] if through_buffer else 'direct'} ({reset_loads} loads on {reset_net})")


def centre_of(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


if __name__ == "__main__":
    # Sets of names are walked in hash order, so the hash seed is fixed to
    # make the choice repeat from run to run.
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.environ["PYTHONHASHSEED"] = "0"
        os.execv(sys.executable, [sys.executable] + sys.argv)
    main()
