#!/usr/bin/env python3
"""Input files of a layout stage: the files given, and every file that a given
Tcl or SDC file sources, followed to the end. The stage runner (Makefile)
hashes the contents of the files that this prints.

A source line that names the flow's folder, the project's folder or an
absolute path is followed. One into the installed flow's own scripts
($::env(SCRIPTS_DIR)) is not, since the flow, the kit and the tools are the
machine's and are not hashed. Any other source line stops the stage, since its
file could not be hashed."""

import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = re.compile(r"^\s*(?:log_cmd\s+)?source\s+(\S+)\s*$")
ROOTS = {
    "$::env(FLOW_DIR)/": os.path.join(PROJECT, "flow") + "/",
    "$::env(PROJECT_DIR)/": PROJECT + "/",
}
INSTALLED = "$::env(SCRIPTS_DIR)/"


def resolve(word, where):
    word = word.strip("{}\"")
    for prefix, root in ROOTS.items():
        if word.startswith(prefix):
            return root + word[len(prefix):]
    if word.startswith(INSTALLED):
        return None
    if word.startswith("/") and "$" not in word:
        return word
    sys.exit(f"stage_inputs.py: {where}: cannot follow 'source {word}'")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stage_inputs.py FILE...")
    seen = []
    queue = list(sys.argv[1:])
    while queue:
        path = queue.pop(0)
        key = os.path.abspath(path)
        if key in (os.path.abspath(p) for p in seen):
            continue
        if not os.path.isfile(path):
            sys.exit(f"stage_inputs.py: {path} not found")
        seen.append(path)
        if not path.endswith((".tcl", ".sdc")):
            continue
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = SOURCE.match(line)
                if match:
                    target = resolve(match.group(1), f"{path}:{number}")
                    if target:
                        queue.append(os.path.relpath(target) if target.startswith(PROJECT + "/") else target)
    print("\n".join(seen))


if __name__ == "__main__":
    main()
