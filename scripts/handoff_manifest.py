#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of the hand-off folder
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

MANIFEST = "manifest.txt"


def fail(message):
    print(f"handoff_manifest: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


# ============================================================================
# Views
# ============================================================================

def describe(name, sources):
    """View and source of one hand-off file, from its name."""
    match = re.fullmatch(r"stawell_(?:(func|lanes_off|scan_shift|mbist)_)?(slow|typ|fast)\.lib", name)
    if match:
        mode = match.group(1) or "func"
        return f"timing model, {mode} mode, {match.group(2)} corner", \
            f"{sources['database']} with sign-off parasitics ({match.group(2)})"
    match = re.fullmatch(r"stawell_(func|lanes_off|scan_shift|mbist)_(115|125)\.sdc", name)
    if match:
        return f"constraints, {match.group(1)} mode, {match.group(2)} MHz grade", sources["database"]
    match = re.fullmatch(r"stawell_(slow|typ|fast)\.spef", name)
    if match:
        return f"parasitics, {match.group(1)} extraction", sources["database"]
    table = {
        "stawell.gds": ("layout (GDS)", sources["gds"]),
        "stawell.lef": ("abstract (LEF)", sources["database"]),
        "stawell.v": ("netlist without fill cells", sources["database"]),
        "stawell.upf": ("power intent (UPF)", sources["upf"]),
        "stawell_pins.rst": ("pin order", sources["def"]),
    }
    if name in table:
        return table[name]
    fail(f"no view is known for {name}")


# Sign-off reads the GDS and the routed DEF, so a view is of the signed-off
# layout where its source's hash is the one that sign-off recorded.
def signed_off(source, sources, inputs):
    layout = {sources["gds"]: sources["gds"], sources["database"]: sources["def"], sources["def"]: sources["def"]}
    path = layout.get(source.split(" with ")[0])
    if path is None or inputs is None:
        return "not a sign-off input"
    if path not in inputs:
        return "not a sign-off input"
    return "same as signed off" if sha256(path) == inputs[path] else "DIFFERS from signed off"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--signoff", action="append", default=[], help="sign-off report.json; may be missing")
    parser.add_argument("--check", required=True, help="log of the model check")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--upf", required=True)
    arguments = parser.parse_args()
    sources = {"gds": arguments.gds, "database": arguments.database, "def": arguments.def_file, "upf": arguments.upf}

    # Commit
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"dirty, {len(changes)} changed or new files" if changes else "clean"

    # Sign-off runs
    runs = []
    top_inputs = None
    for path in arguments.signoff:
        if not os.path.isfile(path):
            runs.append(f"{path}: none")
            continue
        with open(path) as file:
            report = json.load(file)
        runs.append(f"{path}: {report.get('name', '?')} {report.get('verdict', 'no verdict')}, written {modified(path)}")
        if top_inputs is None:
            top_inputs = report.get("inputs", {})

    # Model check
    if not os.path.isfile(arguments.check):
        fail(f"missing {arguments.check}")
    with open(arguments.check) as file:
        results = [line.strip() for line in file if line.startswith("check_views:")]
    if not results:
        fail(f"{arguments.check} holds no result")

    # Files
    rows = []
    for name in sorted(os.listdir(arguments.folder)):
        path = os.path.join(arguments.folder, name)
        if name == MANIFEST or not os.path.isfile(path) or name.endswith(".log"):
            continue
        view, source = describe(name, sources)
        rows.append((name, sha256(path), view, source, signed_off(source, sources, top_inputs)))
    if not rows:
        fail(f"{arguments.folder} holds no views")

    widths = [max(len(row[column]) for row in rows + [("file", "sha256", "view", "source", "layout")])
              for column in range(5)]
    lines = [
        "# Hand-off set of stawell",
        f"# generated by scripts/handoff_manifest.py on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S UTC}",
        "",
        f"commit        {commit} (tree {tree})",
    ]
    lines += [f"sign-off      {run}" for run in runs]
    lines += [f"model check   {result}" for result in results]
    lines.append("")
    header = ("file", "sha256", "view", "source", "layout")
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    with open(os.path.join(arguments.folder, MANIFEST), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {os.path.join(arguments.folder, MANIFEST)}")


if __name__ == "__main__":
    main()
