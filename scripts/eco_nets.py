#!/usr/bin/env python3
# ============================================================================
# eco_nets.py : nets that an ECO added, rerouted or removed
# ============================================================================

import argparse
import re
import sys


def nets(path):
    """Connections and wiring of every signal net of a DEF."""
    result = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_nets: {path} has no NETS section")
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        routed = entry.find("+ ROUTED")
        head = entry if routed < 0 else entry[:routed]
        wiring = "" if routed < 0 else " ".join(entry[routed:].split())
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        result[name] = (tuple(pins), wiring)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", required=True, help="file for the names, one a line")
    options = parser.parse_args()

    start = nets(options.start)
    final = nets(options.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    repinned = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    rerouted = sorted(name for name in set(start) & set(final)
                      if start[name][0] == final[name][0] and start[name][1] != final[name][1])
    with open(options.list, "w") as out:
        for kind, names in (("added", added), ("repinned", repinned), ("rerouted", rerouted),
                            ("removed", removed)):
            for name in names:
                out.write(f"{kind} {name}\n")
    print(f"ECO NETS added {len(added)} repinned {len(repinned)} rerouted {len(rerouted)} removed {len(removed)}")


if __name__ == "__main__":
    main()
