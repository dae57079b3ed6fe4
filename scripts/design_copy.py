#!/usr/bin/env python3
# Design description of a patched source copy

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json inside the copy")
parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
root = pathlib.Path(args.root)


# Point a path of the copy at its place under the copy's folder
def moved(path):
    target = root / path
    if not target.exists():
        sys.exit(f"design_copy: {target} does not exist")
    return str(target)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]

# The bench finds its data by the paths it was written with, so the data stay
# where they are, and the copy's data must equal them
for path in bench["data"]:
    for copied in sorted((root / path).rglob("*")):
        original = pathlib.Path(copied.relative_to(root))
        if copied.is_file() and (not original.is_file() or original.read_bytes() != copied.read_bytes()):
            sys.exit(f"design_copy: {copied} differs from {original}, and the bench reads {original}")

pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"design_copy: {args.out} with {len(design['files'])} design and {len(bench['files'])} bench files under {root}")
