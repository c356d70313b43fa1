#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py : deliberate defects in a final netlist
# ============================================================================

import argparse
import re
import sys

PINS = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01]")


def nets(text):
    """Net tokens of a connection, escaped ones with their trailing space."""
    return [net + " " if net.startswith("\\") else net for net in NET.findall(text)]


def token(name):
    """A name as the netlist writes it: escaped with a trailing space where
    it holds more than letters, digits and underscores."""
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()

    def save(self):
        with open(self.path, "w") as handle:
            handle.write(self.text)

    def statement(self, instance):
        """Span and text of one instance statement."""
        pattern = re.compile(r"^ *\w+ +" + re.escape(token(instance)) + r" *\(", re.M)
        found = list(pattern.finditer(self.text))
        if len(found) != 1:
            raise ValueError(f"{len(found)} instances named {instance}")
        start = found[0].start()
        end = self.text.index(";", start) + 1
        return start, end, self.text[start:end]

    def pins(self, instance):
        """Pin name to its list of net tokens, most significant first."""
        text = self.statement(instance)[2]
        return {pin: nets(connection) for pin, connection in PINS.findall(text)}

    def connect(self, instance, pin, net):
        start, end, text = self.statement(instance)
        changed, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin), lambda m: f".{pin}({net})", text)
        if count != 1:
            raise ValueError(f"{instance} has no pin {pin}")
        self.text = self.text[:start] + changed + self.text[end:]

    def remove(self, instance):
        start, end, _ = self.statement(instance)
        self.text = self.text[:start] + self.text[end + 1:]

    def rename_loads(self, old, new):
        """Put new in place of the net old wherever a pin connects to it."""
        pattern = re.compile(r"([({,]\s*)" + re.escape(old) + (r"(?=[\s),}])" if not old.endswith(" ") else ""))
        self.text, count = pattern.subn(lambda m: m.group(1) + new, self.text)
        return count

    def drivers(self, net, outputs=("X", "Y", "Q", "L_LO", "L_HI")):
        """Instances whose output pin drives the net."""
        found = []
        for match in re.finditer(r"^ *(\w+) +(\\\S+ |\S+) *\(", self.text, re.M):
            end = self.text.index(";", match.end())
            for pin, connection in PINS.findall(self.text[match.end() - 1:end]):
                if pin in outputs and net in nets(connection):
                    name = match.group(2)
                    found.append((name[1:-1] if name.startswith("\\") else name, match.group(1), pin))
        return found


# ============================================================================
# Defects
# ============================================================================

def unclamp(netlist, options):
    """The clamp gate is taken out and the lane output drives its loads."""
    pins = netlist.pins(options.instance)
    lane_nets = set()
    for match in re.finditer(r"^ *stawell_lane +\S+ *\(", netlist.text, re.M):
        end = netlist.text.index(";", match.end())
        for _, connection in PINS.findall(netlist.text[match.end() - 1:end]):
            lane_nets.update(nets(connection))
    inputs = [pins[p][0] for p in ("A", "B") if pins[p][0] in lane_nets]
    if len(inputs) != 1:
        raise ValueError(f"{options.instance} has {len(inputs)} inputs from a lane")
    output = pins["X"][0]
    netlist.remove(options.instance)
    count = netlist.rename_loads(output, inputs[0])
    return f"{options.instance} removed; {inputs[0].strip()} now drives its {count} loads"


def tie(netlist, options):
    """One pin of an instance is tied to a constant."""
    netlist.connect(options.instance, options.pin, f"1'b{options.value}")
    return f"{options.instance}.{options.pin} tied to {options.value}"


def stuck(netlist, options):
    """The buffer that drives a net gets a constant input."""
    drivers = netlist.drivers(token(options.net))
    if len(drivers) != 1 or not re.match(r"sg13g2_buf_", drivers[0][1]):
        raise ValueError(f"net {options.net} is not driven by one buffer: {drivers}")
    netlist.connect(drivers[0][0], "A", f"1'b{options.value}")
    return f"{options.net} stuck at {options.value} at its buffer {drivers[0][0]}"


def skip_stage(netlist, options):
    """A lane input pin takes the D net of the register that feeds it,
    through any buffers, so that its path has one register less."""
    bus, bit = re.fullmatch(r"(\w+)\[(\d+)\]", options.pin).groups()
    bits = netlist.pins(options.instance)[bus]
    net = bits[len(bits) - 1 - int(bit)]
    path = []
    while True:
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            raise ValueError(f"net {net.strip()} has {len(drivers)} drivers")
        name, master, _ = drivers[0]
        path.append(name)
        pins = netlist.pins(name)
        if re.match(r"sg13g2_s?df", master):
            break
        if not re.match(r"sg13g2_buf_", master):
            raise ValueError(f"{name} ({master}) is neither a buffer nor a register")
        net = pins["A"][0]
    bits[len(bits) - 1 - int(bit)] = pins["D"][0]
    netlist.connect(options.instance, bus, "{" + ",\n    ".join(bits) + "}")
    return f"{options.instance}.{options.pin} now taken before {' and '.join(path)}"


def swap(netlist, options):
    """The nets on one pin of two instances trade places."""
    first = netlist.pins(options.first)[options.pin]
    second = netlist.pins(options.second)[options.pin]
    if len(first) != 1 or len(second) != 1:
        raise ValueError(f"{options.pin} is not a one-bit pin of both instances")
    netlist.connect(options.first, options.pin, second[0])
    netlist.connect(options.second, options.pin, first[0])
    return f"{options.pin} of {options.first} and {options.second} swapped"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    commands = parser.add_subparsers(dest="defect", required=True)
    command = commands.add_parser("unclamp")
    command.add_argument("instance")
    command = commands.add_parser("tie")
    command.add_argument("instance")
    command.add_argument("pin")
    command.add_argument("value", choices=["0", "1"])
    command = commands.add_parser("stuck")
    command.add_argument("net")
    command.add_argument("value", choices=["0", "1"])
    command = commands.add_parser("skip-stage")
    command.add_argument("instance")
    command.add_argument("pin")
    command = commands.add_parser("swap")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("pin")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    done = {"unclamp": unclamp, "tie": tie, "stuck": stuck, "skip-stage": skip_stage,
            "swap": swap}[options.defect](netlist, options)
    netlist.save()
    print(f"{options.netlist}: {done}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"netlist_edit: {error}")
