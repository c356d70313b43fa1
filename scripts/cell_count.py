# ============================================================================
# cell_count.py : placed cells of both levels by kind
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
TREE     = re.compile(r"^(clkbuf_|clkload|clock_trunk_|clock_tap_)")
HOLD     = re.compile(r"^hold\d+$")
SPARE    = re.compile(r"^spare_[a-z_]+_\d+_[a-z]+\d$")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if inside and words[0] == "-":
                cells[words[1]] = words[2]
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return cells


def count(path, blocks):
    kinds = {"logic": 0, "tree": 0, "hold": 0, "spare": 0, "sram": 0, "block": 0}
    for name, master in components(path).items():
        if master in blocks:
            kinds["block"] += 1
        elif master.startswith("RM_IHPSG13"):
            kinds["sram"] += 1
        elif PHYSICAL.match(master):
            continue
        elif TREE.match(name):
            kinds["tree"] += 1
        elif HOLD.match(name):
            kinds["hold"] += 1
        elif SPARE.match(name.replace("\\", "")):
            kinds["spare"] += 1
        else:
            kinds["logic"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-master", default="stawell_lane")
    args = parser.parse_args()

    lane = count(args.lane, set())
    top = count(args.top, {args.lane_master})
    lanes = top["block"]
    if lanes == 0:
        sys.exit(f"{args.top}: no instance of {args.lane_master}")

    rows = [("lane, each", lane), ("top", top)]
    total = {kind: top[kind] + lanes * lane[kind] for kind in ("logic", "tree", "hold", "spare", "sram")}
    rows.append((f"block ({lanes} lanes and top)", total))

    # Spare cells, ties included, count apart from the logic. An ECO's used
    # spare gates keep their names and count here; its renamed spare flops
    # count as logic.
    print(f"{'level':28} {'logic':>8} {'tree':>6} {'hold':>6} {'spare':>6} {'all':>8} {'SRAMs':>6}")
    for label, kinds in rows:
        cells = kinds["logic"] + kinds["tree"] + kinds["hold"] + kinds["spare"]
        print(f"{label:28} {kinds['logic']:8,} {kinds['tree']:6,} {kinds['hold']:6,} {kinds['spare']:6,} "
              f"{cells:8,} {kinds['sram']:6}")


if __name__ == "__main__":
    main()
