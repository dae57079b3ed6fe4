#!/usr/bin/env python3
"""Fault: one setup arc of a timing model made optimistic."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: optimistic_arc.py MODEL.lib PORT PS")
    path, port, amount = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = open(path).read().splitlines()

    # Find the port's setup arc
    start = next((number for number, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
    if start is None:
        sys.exit(f"FAIL: no pin {port} in {path}")
    setup = next((number for number in range(start, len(lines))
                  if lines[number].strip() == "timing_type : setup_rising;"), None)
    if setup is None or any(lines[number].strip().startswith("pin(") for number in range(start + 1, setup)):
        sys.exit(f"FAIL: pin {port} has no setup arc in {path}")

    # Lower its two constraint tables, so that the model reads more slack.
    # A table's values may run over several lines, one row a line.
    changed = 0
    inside = False
    for number in range(setup, len(lines)):
        line = lines[number]
        if line.strip().startswith("values("):
            inside = True
        if not inside:
            continue
        lines[number] = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
            f"{float(value) - amount:.5f}" for value in match.group(1).split(",")) + '"', line)
        if line.rstrip().endswith(");"):
            inside = False
            changed += 1
        if changed == 2:
            break
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"optimistic_arc: setup arc of {port} in {path} lowered by {amount:g} ps")


main()
