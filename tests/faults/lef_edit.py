#!/usr/bin/env python3
# ============================================================================
# lef_edit.py : deliberate defects in a block abstract
# ============================================================================

import argparse
import os
import re
import sys


def layer_pitch(tech, layer):
    with open(tech) as handle:
        text = handle.read()
    block = re.search(r"^\s*LAYER\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(layer), re.escape(layer)), text,
                      re.M | re.S)
    if block is None:
        raise ValueError(f"no LAYER {layer} in {tech}")
    pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", block.group(1), re.M)
    if pitch is None:
        raise ValueError(f"LAYER {layer} has no PITCH in {tech}")
    return float(pitch.group(1))


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def move(options):
    """Every rectangle of one pin slides along the edge that it sits on."""
    with open(options.lef) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if size is None:
        raise ValueError(f"no SIZE in {options.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    pin = re.search(r"^\s*PIN\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(options.pin), re.escape(options.pin)),
                    text, re.M | re.S)
    if pin is None:
        raise ValueError(f"no PIN {options.pin} in {options.lef}")

    body = pin.group(1)
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body[body.find("PORT"):], re.M))
    rects = list(re.finditer(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", body))
    if len(layers) != 1 or not rects:
        raise ValueError(f"PIN {options.pin} is not a set of rectangles on one layer")
    layer = layers.pop()
    boxes = [[float(value) for value in rect.groups()] for rect in rects]
    if all(abs(box[1]) < 1e-6 for box in boxes) or all(abs(box[3] - height) < 1e-6 for box in boxes):
        axis = 0
    elif all(abs(box[0]) < 1e-6 for box in boxes) or all(abs(box[2] - width) < 1e-6 for box in boxes):
        axis = 1
    else:
        raise ValueError(f"PIN {options.pin} is on no edge")
    if options.tracks == 0:
        raise ValueError("a move of 0 tracks leaves the pin in place")
    shift = options.tracks * layer_pitch(options.tech, layer)

    for box in boxes:
        box[axis] += shift
        box[axis + 2] += shift
    for rect, box in reversed(list(zip(rects, boxes))):
        replacement = "RECT  " + " ".join(number(value) for value in box) + " ;"
        body = body[:rect.start()] + replacement + body[rect.end():]
    text = text[:pin.start(1)] + body + text[pin.end(1):]

    # A new file takes the abstract's name, so that a copy that shares its
    # data is never written through.
    with open(options.lef + ".part", "w") as handle:
        handle.write(text)
    os.replace(options.lef + ".part", options.lef)
    direction = ("east" if shift > 0 else "west") if axis == 0 else ("north" if shift > 0 else "south")
    return f"{options.pin} moved {number(abs(shift))} um {direction} ({abs(options.tracks)} tracks of {layer})"


def main():
    parser = argparse.ArgumentParser(description="Edits a LEF abstract in place.")
    commands = parser.add_subparsers(dest="command", required=True)
    move_command = commands.add_parser("move", help="slide one pin along its edge by whole routing tracks")
    move_command.add_argument("lef")
    move_command.add_argument("pin")
    move_command.add_argument("tracks", type=int)
    move_command.add_argument("--tech", required=True, help="technology LEF that gives the layer pitch")
    move_command.set_defaults(action=move)
    options = parser.parse_args()

    try:
        print(options.action(options))
    except (OSError, ValueError) as problem:
        sys.exit(f"lef_edit: {problem}")


if __name__ == "__main__":
    main()
