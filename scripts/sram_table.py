#!/usr/bin/env python3
# ============================================================================
# sram_table.py : SRAM pin slack table from the flat runs
# ============================================================================

import argparse
import pathlib
import re
import sys


def read_run(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# mode"):
        sys.exit(f"SRAM FAIL: {path} has no header")
    match = re.match(r"# mode (\S+), corner (\S+), grade (\S+), (max|min) slack in ns", lines[0])
    if not match:
        sys.exit(f"SRAM FAIL: {path}: header not read: {lines[0]}")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"SRAM FAIL: {path}: line not read: {line}")
        rows[fields[0]] = (float(fields[1]), float(fields[2]))
    if len(rows) != 19:
        sys.exit(f"SRAM FAIL: {path}: {len(rows)} macros, expected 19")
    return match.group(1), match.group(2), match.group(3), rows


def main():
    parser = argparse.ArgumentParser(description="SRAM pin slack table")
    parser.add_argument("runs", nargs="+", type=pathlib.Path)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    options = parser.parse_args()

    runs = [read_run(path) for path in options.runs]
    macros = sorted(runs[0][3])
    header = ["macro"]
    for mode, corner, grade, _ in runs:
        check = "setup" if corner == "slow" else "hold"
        header += [f"{mode} {check} in", f"{mode} {check} out"]
    table = [header]
    faults = []
    for macro in macros:
        row = [macro]
        for mode, corner, grade, rows in runs:
            into, out = rows[macro]
            row += [f"{into:.3f}", f"{out:.3f}"]
            for name, slack in (("inputs", into), ("A_DOUT", out)):
                if slack < 0:
                    faults.append(f"{macro} {mode} {corner}: {name} {slack:.3f} ns")
        table.append(row)

    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in table[1:]]
    lines.append(rule)
    options.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    worst = {}
    for mode, corner, grade, rows in runs:
        for index, name in enumerate(("inputs", "A_DOUT")):
            macro = min(rows, key=lambda key: rows[key][index])
            worst[(mode, corner, name)] = (rows[macro][index], macro)
            print(f"worst {mode} {corner} {name}: {rows[macro][index]:.3f} ns at {macro}")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"SRAM FAIL: {len(faults)} negative slacks")
        return 1
    print(f"SRAM PASS: {len(macros)} macros, {len(runs)} runs, grade {runs[0][2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
