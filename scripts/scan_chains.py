#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a final netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import netlist

# Cells that pass the shift path from an input pin to an output pin, with
# the inversion. Repair remaps a scan output's test-mode gate into other
# two-input gates, with the data on either input and test_mode or its
# complement on the other.
PASS = {
    "buf": [("A", "X", False)],
    "dlygate": [("A", "X", False)],
    "inv": [("A", "Y", True)],
    "and2": [("A", "X", False)],
    "nand2": [("A", "Y", True), ("B", "Y", True)],
    "nor2": [("A", "Y", True), ("B", "Y", True)],
    "nor2b": [("A", "Y", True), ("B_N", "Y", False)],
}
FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dll")


def kind(master):
    match = re.match(r"sg13g2_([a-z]+\d?[a-z]?)", master)
    if not match:
        return None
    name = match.group(1)
    keys = [key for key in PASS if name.startswith(key)]
    return max(keys, key=len) if keys else None


class Graph:
    def __init__(self, module):
        self.module = module
        self.loads = defaultdict(list)
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, master, pin))
        self.outputs = {}
        for port, (direction, _, _) in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.outputs[bit] = bit

    def pin(self, instance, pin):
        return self.module.instances[instance][1].get(pin)

    def next_stage(self, net, output_pattern, blocks):
        """Sequential elements, lane pins and scan outputs that the net
        reaches through pass cells, each with its inversion."""
        found = []
        queue = [(net, False)]
        seen = {net}
        while queue:
            current, inverted = queue.pop()
            if current in self.outputs and re.fullmatch(output_pattern, current):
                found.append(("port", current, None, inverted))
            for instance, master, pin in self.loads[current]:
                if FLOP.match(master) and pin == "SCD":
                    found.append(("flop", instance, master, inverted))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, master, inverted))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inverted))
                else:
                    cell = kind(master)
                    for in_pin, out_pin, flip in PASS.get(cell, []):
                        if in_pin != pin:
                            continue
                        out = self.pin(instance, out_pin)
                        if out and out not in seen:
                            seen.add(out)
                            queue.append((out, inverted ^ flip))
        return found


def trace(graph, start, blocks):
    """Flops from one scan input to its scan output, lanes counted with
    their own chains."""
    chain = []
    length = 0
    inverted = False
    latches = 0
    net = start
    while True:
        stages = graph.next_stage(net, r"scan_out\[\d+\]", blocks)
        if len(stages) != 1:
            where = ", ".join(f"{k} {n}" for k, n, _, _ in stages) or "nothing"
            raise ValueError(f"chain from {start}: after {length} flops, net {net} reaches {where}")
        what, name, detail, flip = stages[0]
        inverted ^= flip
        if what == "port":
            return chain, length, inverted, latches, name
        if what == "flop":
            chain.append(name)
            length += 1
            net = graph.pin(name, "Q")
        elif what == "latch":
            latches += 1
            net = graph.pin(name, "Q")
        else:
            index = detail[len("scan_in["):-1]
            inner = blocks[graph.module.instances[name][0]][int(index)]
            chain.append(f"{name}/chain {index}")
            length += inner["length"]
            inverted ^= inner["inverted"]
            latches += inner["latches"]
            net = graph.pin(name, f"scan_out[{index}]")
        if net is None:
            raise ValueError(f"chain from {start}: {name} drives no net")


def chains(module, blocks):
    graph = Graph(module)
    width = module.ports["scan_in"]
    result = {}
    for index in range(min(width[1], width[2]), max(width[1], width[2]) + 1):
        flops, length, inverted, latches, port = trace(graph, f"scan_in[{index}]", blocks)
        if port != f"scan_out[{index}]":
            raise ValueError(f"scan_in[{index}] ends at {port}")
        result[index] = {"length": length, "inverted": inverted, "latches": latches,
                         "first": flops[0] if flops else "", "last": flops[-1] if flops else ""}
    return result


def logged(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Scan chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--log", action="append", default=[],
                        help="placement log of a level, as LEVEL=FILE")
    parser.add_argument("--plusargs", help="file of chain lengths for the harness")
    parser.add_argument("--probe", action="append", default=[],
                        help="register whose flop the harness watches, as NAME=PATTERN")
    options = parser.parse_args()

    blocks = {}
    widths = {}
    for path in options.block:
        for name, module in netlist.read(path).items():
            blocks[name] = chains(module, {})
            widths[name] = {port: (1 if msb is None else abs(msb - lsb) + 1)
                            for port, (_, msb, lsb) in module.ports.items()}
    modules = netlist.read(options.netlist, widths)
    top = [m for m in modules.values() if m.name not in blocks][0]
    result = chains(top, blocks)

    print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'inverted':>8}  first")
    for index, chain in sorted(result.items()):
        print(f"{index:>5}  {chain['length']:>5}  {chain['latches']:>7}  {str(chain['inverted']):>8}  {chain['first']}")

    faults = []
    expected = {}
    for item in options.log:
        level, path = item.split("=", 1)
        expected[level] = logged(path)
    own = expected.get(top.name, {})
    for index, length in own.items():
        if result[index]["length"] != length:
            faults.append(f"chain {index}: {result[index]['length']} flops traced, {length} logged")
    for name, lengths in expected.items():
        if name == top.name:
            continue
        for index, chain in blocks.get(name, {}).items():
            if lengths.get(index) != chain["length"]:
                faults.append(f"{name} chain {index}: {chain['length']} flops traced, {lengths.get(index)} logged")
    if options.log and not any(expected.values()):
        faults.append("no chain lengths found in the logs")

    probes = {}
    for item in options.probe:
        key, pattern = item.split("=", 1)
        names = [n for n, (m, _) in top.instances.items() if FLOP.match(m) and re.fullmatch(pattern, n)]
        if len(names) != 1:
            faults.append(f"probe {key}: {len(names)} flops match {pattern}")
        else:
            probes[key] = names[0]

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write(f"+chains={len(result)}\n")
            for index, chain in sorted(result.items()):
                handle.write(f"+length_{index}={chain['length']}\n")
                handle.write(f"+inverted_{index}={int(chain['inverted'])}\n")
        with open(re.sub(r"\.f$", "", options.plusargs) + ".svh", "w") as handle:
            for key, name in probes.items():
                handle.write(f"`define {key.upper()} \\{name} \n")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAULT: {error}")
        sys.exit(1)
