#!/usr/bin/env python3
# ============================================================================
# check_views.py : timing models against the block's boundary timing
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

LATE_CHECKS = ("setup", "recovery")
EARLY_CHECKS = ("hold", "removal")
ASYNCHRONOUS_CHECKS = ("recovery", "removal")


def fail(message):
    print(f"check_views: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Block side
# ============================================================================

def read_block(path):
    block = {"mode": None, "corner": None, "loads": {}, "figures": {}, "budgets": {}, "derates": {},
             "resets": set()}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind in ("mode", "corner") and len(words) == 2:
                block[kind] = words[1]
            elif kind == "clock" and len(words) == 5:
                continue
            elif kind == "derate" and len(words) == 3 and words[1] in ("early", "late"):
                block["derates"][words[1]] = float(words[2])
            elif kind == "load" and len(words) == 3:
                block["loads"][words[1]] = float(words[2])
            elif kind in ("input", "output") and len(words) == 8:
                _, port, clock, edge, min_max, check, figure, other = words
                figure = float(figure)
                if check == "max_delay":
                    # Kept apart: the model has no arc for an unclocked
                    # maximum delay, and its budget is checked in the block.
                    key = (port, clock)
                    block["budgets"][key] = max(block["budgets"].get(key, figure), figure)
                    continue
                if check == "feedthrough":
                    fail(f"{path}:{number}: a path from {port} to an output, which the check does not cover")
                if kind == "output":
                    side = "late" if min_max == "max" else "early"
                    key = (kind, port, clock, edge, side)
                    worse = max if side == "late" else min
                else:
                    if check in LATE_CHECKS and min_max == "max":
                        side = "late"
                    elif check in EARLY_CHECKS and min_max == "min":
                        side = "early"
                    else:
                        fail(f"{path}:{number}: unexpected check {check} ({min_max})")
                    key = (kind, port, clock, edge, side)
                    worse = max
                if check in ASYNCHRONOUS_CHECKS:
                    block["resets"].add(port)
                known = block["figures"].get(key)
                if known is None or worse(figure, known[0]) != known[0]:
                    block["figures"][key] = (figure, other, check)
            else:
                fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if block["mode"] is None or block["corner"] is None:
        fail(f"{path}: no mode or corner")
    if set(block["derates"]) != {"early", "late"}:
        fail(f"{path}: no early and late derates")
    if not block["figures"]:
        fail(f"{path}: no boundary figures")
    return block


# ============================================================================
# Model side
# ============================================================================

def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def read_model(path, loads, derates):
    library = liberty.read(path)
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    figures = {}
    unread = []
    for pin in pins_of(cells[0]):
        port = pin.args[0]
        direction = pin.get("direction")
        for timing in pin.children("timing"):
            timing_type = timing.get("timing_type", "combinational")
            related = timing.get("related_pin")
            check, _, edge = timing_type.rpartition("_")
            edge = {"rising": "rise", "falling": "fall"}.get(edge)

            # Port checks, at the ideal transition of both pins
            if direction == "input" and check in LATE_CHECKS + EARLY_CHECKS and edge:
                variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                values = [liberty.lookup(library, table, variables)
                          for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
                side = "late" if check in LATE_CHECKS else "early"
                key = ("input", port, related, edge, side)
                figures[key] = max(values + [figures.get(key, -1e9)])

            # Clock to output, the early delays in the group with an sdf_cond
            elif direction == "output" and timing_type in ("rising_edge", "falling_edge"):
                edge = "rise" if timing_type == "rising_edge" else "fall"
                if port not in loads:
                    fail(f"{path}: no load for output {port} in the block's figures")
                # The model counts its own pin capacitance into the net's
                # load, as the index of its tables shows.
                capacitance = float(pin.get("capacitance", 0.0)) + loads[port]
                variables = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
                values = [liberty.lookup(library, table, variables)
                          for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                side = "early" if timing.get("sdf_cond") else "late"
                key = ("output", port, related, edge, side)
                if side == "late":
                    figures[key] = max(values + [figures.get(key, -1e9)])
                else:
                    figures[key] = min(values + [figures.get(key, 1e9)])

            elif timing_type in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            else:
                unread.append(f"{port} {timing_type}")
    if unread:
        fail(f"{path}: arcs that the check does not read: {', '.join(sorted(set(unread)))}")

    # An output with one group only gives both its delays.
    for key in list(figures):
        kind, port, related, edge, side = key
        if kind == "output" and side == "late" and (kind, port, related, edge, "early") not in figures:
            figures[(kind, port, related, edge, "early")] = figures[key]

    # The model's delay arcs carry no OCV, which the chip's timer applies to
    # them as cell delays. Its port checks already hold it.
    for key in figures:
        if key[0] == "output":
            figures[key] *= derates[key[4]]
    return figures


# ============================================================================
# Comparison
# ============================================================================

TERMS = {
    ("input", "late"): "setup",
    ("input", "early"): "hold",
    ("output", "late"): "max clock to output",
    ("output", "early"): "min clock to output",
}


def kinder(key, model, block, tolerance):
    kind, _, _, _, side = key
    if kind == "output" and side == "early":
        return model > block + tolerance
    return model < block - tolerance


def compare(label, model, block, tolerance):
    faults = []
    worst = {}
    for key, (figure, other, _) in sorted(block["figures"].items()):
        kind, port, clock, edge, side = key
        term = TERMS[(kind, side)]
        if key not in model:
            faults.append(f"{label}: {port} has {term} {figure:.3f} ns to {clock} ({other}), and no arc in the model")
            continue
        value = model[key]
        if kinder(key, value, figure, tolerance):
            faults.append(f"{label}: {port} {term} model {value:.3f} ns, block {figure:.3f} ns "
                          f"against {clock} {edge} ({other})")

        # Worst figure per clock, from the block's side
        worse = min if (kind, side) == ("output", "early") else max
        entry = (term, clock)
        if entry not in worst or worse(figure, worst[entry][1]) != worst[entry][1]:
            worst[entry] = (value, figure, port)
    extra = sorted(f"{port} {TERMS[(kind, side)]} to {clock}"
                   for (kind, port, clock, edge, side) in model if (kind, port, clock, edge, side) not in block["figures"])
    return faults, worst, extra


# Every arc of a port that reaches an asynchronous pin, from both sides
def reset_rows(model, block):
    rows = []
    keys = {key for key in set(model) | set(block["figures"]) if key[1] in block["resets"]}
    for key in sorted(keys):
        kind, port, clock, edge, side = key
        figure, other, check = block["figures"].get(key, (None, "", ""))
        rows.append((block["mode"], block["corner"], port, TERMS[(kind, side)], clock, check or "none",
                     model.get(key), figure, other))
    return rows


def write_table(path, header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(path, "w") as file:
        file.write(".. generated by scripts/check_views.py\n\n")
        file.write(rule + "\n")
        file.write(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        file.write(rule + "\n")
        for line in lines:
            file.write(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        file.write(rule + "\n")


def print_table(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    print()
    for line in [header] + lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", metavar="MODEL.lib=BLOCK.txt")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--table", help="figures as a reStructuredText table")
    parser.add_argument("--reset-table", help="figures of the reset ports as a reStructuredText table")
    arguments = parser.parse_args()

    rows = []
    resets = []
    faults = []
    for pair in arguments.pairs:
        if "=" not in pair:
            fail(f"expected MODEL.lib=BLOCK.txt, got {pair}")
        model_path, block_path = pair.split("=", 1)
        for path in (model_path, block_path):
            if not os.path.isfile(path):
                fail(f"missing {path}")
        block = read_block(block_path)
        model = read_model(model_path, block["loads"], block["derates"])
        label = f"{block['mode']}/{block['corner']}"
        found, worst, extra = compare(label, model, block, arguments.tolerance)
        faults.extend(found)
        resets.extend(reset_rows(model, block))
        for (term, clock), (value, figure, port) in sorted(worst.items(), key=lambda item: (item[0][1], item[0][0])):
            rows.append((block["mode"], block["corner"], clock, term, value, figure, port))
        budgets = ", ".join(f"{port} {value:.3f}" for (port, _), value in sorted(block["budgets"].items()))
        print(f"{label}: {len(block['figures'])} boundary figures, {len(found)} kinder in "
              f"{os.path.basename(model_path)}")
        if extra:
            print(f"{label}: arcs in the model alone, which the block does not time: {', '.join(extra)}")
        if budgets:
            print(f"{label}: maximum delays timed in the block alone (delay less limit, ns): {budgets}")

    # Tables
    header = ("mode", "corner", "clock", "figure", "model ns", "block ns", "worst port")
    lines = [(mode, corner, clock, term, f"{value:.3f}", f"{figure:.3f}", port)
             for mode, corner, clock, term, value, figure, port in rows]
    print_table(header, lines)
    if arguments.table:
        write_table(arguments.table, header, lines)

    def number(value):
        return "none" if value is None else f"{value:.3f}"

    reset_header = ("mode", "corner", "port", "figure", "clock", "block check", "model ns", "block ns", "worst pin")
    reset_lines = [(mode, corner, port, term, clock, check, number(value), number(figure), pin)
                   for mode, corner, port, term, clock, check, value, figure, pin in resets]
    if not reset_lines:
        fail("no port reaches a recovery or removal check in any model")
    print_table(reset_header, reset_lines)
    if arguments.reset_table:
        write_table(arguments.reset_table, reset_header, reset_lines)

    print()
    for fault in faults:
        print(f"KINDER {fault}")
    if faults:
        print(f"check_views: FAIL, {len(faults)} figures kinder in the models than in the block "
              f"beyond {arguments.tolerance * 1000:.0f} ps")
        sys.exit(1)
    print(f"check_views: PASS, {len(arguments.pairs)} models within {arguments.tolerance * 1000:.0f} ps "
          "of the block or more demanding")


if __name__ == "__main__":
    main()
