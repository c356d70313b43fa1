#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : changed register cones between two synthesized netlists
# ============================================================================

import argparse
import random
import re
import sys

import netlist

# Cells whose outputs bound a cone: flops, latches, clock gates and macros
BOUNDARY = re.compile(r"sg13g2_(s?df|dl|lgcp|slgcp|sighold)|RM_IHPSG13")


# Random patterns a net, for comparing cones by function
WIDTH = 1024
MASK = (1 << WIDTH) - 1
RARE = 32

EXPRESSIONS = {}

# Patterns come in groups of different densities of ones, so that gates
# which differ only when many inputs agree (wide ANDs, comparators, leading
# ones) still differ somewhere.
DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)


def pattern(name):
    generator = random.Random(name)
    size = WIDTH // len(DENSITIES)
    bits = 0
    for group, density in enumerate(DENSITIES):
        for k in range(size):
            if generator.random() < density:
                bits |= 1 << (group * size + k)
    return bits


def evaluate(function, inputs):
    if function.strip() in ("0", "1"):
        return MASK if function.strip() == "1" else 0
    code = EXPRESSIONS.get(function)
    if code is None:
        text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        code = compile(text.strip(), function, "eval")
        EXPRESSIONS[function] = code
    return eval(code, {}, inputs) & MASK


class Design:
    def __init__(self, path, directions, functions, patterns):
        modules = netlist.read(path)
        self.top = modules[max(modules, key=lambda name: len(modules[name].instances))]
        self.directions = directions
        self.functions = functions
        self.patterns = patterns
        self.driver = {}
        for port, (direction, _, _) in self.top.ports.items():
            if direction == "input":
                for bit in self.top.bits(port):
                    self.driver[bit] = ("port", bit, None)
        for name, (master, pins) in self.top.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
        self.memo = {}

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            # A black box (the lanes) drives every pin that no cell drives
            return "unknown"
        return pins.get(re.sub(r"\[\d+\]$", "", pin), "input")

    def boundary(self, name):
        master = self.top.instances[name][0]
        return master not in self.directions or BOUNDARY.match(master)

    def source(self, net):
        """Boundary driver of a net as a name, or None for a cone cell."""
        if re.match(r"1'b[01]$", net):
            return f"const {net[-1]}"
        driver = self.driver.get(net)
        if driver is None:
            return f"open {net}"
        kind, name, pin = driver
        if kind == "port":
            return f"port {name}"
        if self.boundary(name):
            return f"pin {name} {pin}"
        return None

    def value(self, net):
        """Bits of the net over the random patterns of the boundary."""
        if net in self.memo:
            return self.memo[net]
        bound = self.source(net)
        if bound is not None:
            result = self.patterns.get(bound)
            if result is None:
                if bound == "const 0":
                    result = 0
                elif bound == "const 1":
                    result = MASK
                else:
                    result = pattern(bound)
                self.patterns[bound] = result
        else:
            _, name, pin = self.driver[net]
            master, pins = self.top.instances[name]
            function = self.functions[master].get(pin)
            if function is None:
                sys.exit(f"eco_cone: {master}.{pin} has no function")
            inputs = {p: self.value(n) for p, n in pins.items() if self.direction(master, p) != "output"}
            result = evaluate(function, inputs)
        self.memo[net] = result
        return result

    def endpoints(self):
        """Every input pin of a boundary cell and every output port bit."""
        points = {}
        for name, (master, pins) in self.top.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "output":
                    points[f"pin {name} {pin}"] = net
        for port, (direction, _, _) in self.top.ports.items():
            if direction == "output":
                for bit in self.top.bits(port):
                    points[f"port {bit}"] = bit
        return points


def cell_views(paths):
    """Pin directions and output functions of every cell, from Liberty."""
    directions = {}
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                        directions[cell] = {}
                        functions[cell] = {}
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r"\s*(direction|function)\s*:\s*\"([^\"]*)\"|\s*(direction)\s*:\s*(\w+)", line)
                if match and cell and pin:
                    key = match.group(1) or match.group(3)
                    value = match.group(2) if match.group(1) else match.group(4)
                    if key == "direction":
                        directions[cell][pin] = value
                    else:
                        functions[cell][pin] = value
    return directions, functions


def tcl_word(text):
    """A name as the database holds it, braced for Tcl."""
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-final", required=True, help="routed netlist of the base")
    parser.add_argument("--expect", help="pattern that every changed endpoint matches")
    parser.add_argument("--expect-count", type=int, default=0)
    options = parser.parse_args()

    directions, functions = cell_views(options.lib)
    patterns = {}
    base = Design(options.base, directions, functions, patterns)
    patched = Design(options.patched, directions, functions, patterns)

    # Endpoints whose cones differ
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    missing = sorted(set(patched_points) ^ set(base_points))
    if missing:
        sys.exit(f"eco_cone: endpoints of only one netlist: {missing[:10]}")
    changed = [point for point in sorted(patched_points)
               if base.value(base_points[point]) != patched.value(patched_points[point])]
    if not changed:
        sys.exit("eco_cone: no endpoint changed")
    for point in changed:
        if point.startswith("port"):
            sys.exit(f"eco_cone: the cone of {point} changed, which this ECO does not handle")
    if options.expect:
        expected = re.compile(options.expect)
        unexpected = [point for point in changed if not expected.fullmatch(point)]
        if unexpected or len(changed) != options.expect_count:
            sys.exit(f"eco_cone: {len(changed)} endpoints changed, {options.expect_count} expected; "
                     f"unexpected: {unexpected[:10]}")

    # Base gates that the cone can reuse
    # A cone net whose patterns equal those of a base gate's output is taken
    # from that gate. Nets
    # that are nearly constant over the patterns are never matched, since
    # rare functions can agree by chance; equivalence checking proves the
    # result.
    placed = set()
    with open(options.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("    - "):
                placed.add(line.split()[1].replace("\\", ""))
    # Gates are matched on the routed netlist, since layout repair may have
    # restructured or swapped the synthesized gates.
    final = Design(options.base_final, directions, functions, patterns)
    reusable = {}
    for name, (master, pins) in final.top.instances.items():
        if final.boundary(name) or name not in placed:
            continue
        for pin, net in pins.items():
            if final.direction(master, pin) == "output":
                bits = final.value(net)
                ones = bin(bits).count("1")
                if RARE <= ones <= WIDTH - RARE:
                    reusable.setdefault(bits, f"pin {name} {pin}")

    def source(net):
        bound = patched.source(net)
        if bound is None:
            bound = reusable.get(patched.value(net))
        return bound

    # Cone cells in the patched netlist
    cone = []
    seen = set()
    stack = [patched_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if source(net) is not None:
            continue
        _, name, _ = patched.driver[net]
        if name in seen:
            continue
        seen.add(name)
        cone.append(name)
        master, pins = patched.top.instances[name]
        for pin, input_net in pins.items():
            if patched.direction(master, pin) != "output":
                stack.append(input_net)
    cone.sort()

    # Names in the database
    cell_name = {name: f"{options.prefix}cone_{k}" for k, name in enumerate(cone)}
    net_name = {}
    for name in cone:
        master, pins = patched.top.instances[name]
        for pin, net in pins.items():
            if patched.direction(master, pin) == "output":
                net_name[net] = f"{options.prefix}net_{len(net_name)}"

    def reference(net):
        bound = source(net)
        if bound is None:
            return f"net {net_name[net]}"
        if bound.startswith("open"):
            sys.exit(f"eco_cone: {net} has no driver")
        kind, *words = bound.split(" ")
        if kind == "pin":
            return f"pin {tcl_word(words[0])} {words[1]}"
        if kind == "port":
            return f"port {tcl_word(words[0])}"
        return bound

    with open(options.output, "w") as out:
        out.write("# Generated by scripts/eco_cone.py from\n")
        out.write(f"#   base    {options.base}\n#   patched {options.patched}\n\n")
        out.write("set eco_cells {\n")
        for name in cone:
            master, pins = patched.top.instances[name]
            out.write(f"  {{{cell_name[name]} {master} {tcl_word(name)}}}\n")
        out.write("}\n\nset eco_pins {\n")
        for name in cone:
            master, pins = patched.top.instances[name]
            for pin, net in sorted(pins.items()):
                out.write(f"  {{{cell_name[name]} {pin} {reference(net)}}}\n")
        out.write("}\n\nset eco_endpoints {\n")
        for point in changed:
            _, name, pin = point.split(" ")
            out.write(f"  {{{tcl_word(name)} {pin} {reference(patched_points[point])}}}\n")
        out.write("}\n")

    with open(options.report, "w") as out:
        out.write(f"changed endpoints: {len(changed)}\n")
        for point in changed:
            out.write(f"  {point}\n")
        masters = {}
        for name in cone:
            master = patched.top.instances[name][0]
            masters[master] = masters.get(master, 0) + 1
        out.write(f"cone cells: {len(cone)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master:24s} {count}\n")
        sources = sorted({reference(net) for name in cone
                          for pin, net in patched.top.instances[name][1].items()
                          if patched.direction(patched.top.instances[name][0], pin) != "output"
                          and source(net) is not None})
        out.write(f"cone inputs: {len(sources)}\n")
        for source in sources:
            out.write(f"  {source}\n")
    print(f"eco_cone: {len(changed)} endpoints changed, {len(cone)} cone cells")


if __name__ == "__main__":
    main()
