#!/usr/bin/env python3
# Views of a layout against those of its start

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="hand-off folder of the start layout")
parser.add_argument("--new", required=True, help="hand-off folder of the changed layout")
parser.add_argument("--limit-ps", type=float, default=1.0, help="largest change of any table entry")
parser.add_argument("--modes", default="func,shift", help="modes whose models are compared, with commas between them")
args = parser.parse_args()
MODES = args.modes.split(",")
if not MODES or any(mode not in ("func", "shift") for mode in MODES):
    sys.exit(f"compare_views: unknown mode in {args.modes}")

base = pathlib.Path(args.base)
new = pathlib.Path(args.new)
failures = []
CORNERS = ["slow", "typical", "fast"]
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    return path.read_text()


# Compare the abstracts without their generator comments
def lef_body(text):
    return [line for line in text.splitlines() if not line.startswith("#")]


base_lef = need(base / "gemv_slice.lef")
new_lef = need(new / "gemv_slice.lef")
if base_lef is not None and new_lef is not None:
    old_lines, new_lines = lef_body(base_lef), lef_body(new_lef)
    changed = sum(1 for a, b in zip(old_lines, new_lines) if a != b) + abs(len(old_lines) - len(new_lines))
    print(f"compare_views: LEF {len(new_lines)} lines, {changed} differ from the start")
    if changed:
        fail(f"the LEF differs from the start's in {changed} lines")


# Read every timing table of a Liberty view, keyed by pin, arc and table
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_tables(text):
    tables = {}
    pin = None
    arc = None
    arcs_of_pin = {}
    lines = text.splitlines()
    position = 0
    while position < len(lines):
        line = lines[position].strip()
        position += 1
        found = re.match(r'pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            arcs_of_pin = {}
            continue
        if line.startswith("timing()"):
            arc = {"related_pin": "", "timing_type": "", "sdf_cond": ""}
            continue
        found = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', line)
        if found and arc is not None:
            arc[found.group(1)] = found.group(2)
            continue
        found = re.match(r"(\w+)\(\w*\)\s*\{", line)
        if found and found.group(1) in TABLES and arc is not None and pin is not None:
            body = []
            while "}" not in lines[position]:
                body.append(lines[position].strip())
                position += 1
            position += 1
            index = {}
            values = []
            for entry in " ".join(body).split(";"):
                entry = entry.strip()
                if entry.startswith("index_"):
                    index[entry[:7]] = numbers(entry[7:])
                elif entry.startswith("values"):
                    values = numbers(entry[6:])
            key = (pin, arc["related_pin"], arc["timing_type"], arc["sdf_cond"])
            count = arcs_of_pin.setdefault(key + (found.group(1),), 0)
            arcs_of_pin[key + (found.group(1),)] = count + 1
            tables[key + (found.group(1), count)] = (index.get("index_1", []), index.get("index_2", []), values)
    return tables


# Linear interpolation in one or two dimensions, inside the table's range
def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for lower in range(len(axis) - 1):
        if point <= axis[lower + 1] or lower == len(axis) - 2:
            span = axis[lower + 1] - axis[lower]
            return lower, lower + 1, 0.0 if span == 0 else (point - axis[lower]) / span
    return 0, 0, 0.0


def lookup(table, first, second):
    index_1, index_2, values = table
    if not index_2:
        low, high, weight = interpolate(index_1, first)
        return values[low] + (values[high] - values[low]) * weight
    width = len(index_2)
    low_1, high_1, weight_1 = interpolate(index_1, first)
    low_2, high_2, weight_2 = interpolate(index_2, second)
    corner = lambda i, j: values[i * width + j]
    near = corner(low_1, low_2) + (corner(low_1, high_2) - corner(low_1, low_2)) * weight_2
    far = corner(high_1, low_2) + (corner(high_1, high_2) - corner(high_1, low_2)) * weight_2
    return near + (far - near) * weight_1


def table_points(table):
    index_1, index_2, _ = table
    if not index_2:
        return [(a, 0.0) for a in index_1]
    return [(a, b) for a in index_1 for b in index_2]


for mode in MODES:
    for corner in CORNERS:
        name = f"gemv_slice_{'shift_' if mode == 'shift' else ''}{corner}.lib"
        base_text = need(base / name)
        new_text = need(new / name)
        if base_text is None or new_text is None:
            continue
        old_tables = read_tables(base_text)
        new_tables = read_tables(new_text)
        if not new_tables:
            fail(f"{new / name} holds no timing table")
            continue
        missing = sorted(set(old_tables) ^ set(new_tables))
        if missing:
            fail(f"{name}: {len(missing)} tables are in one view only, first {missing[0]}")
        worst = (0.0, None)
        for key in sorted(set(old_tables) & set(new_tables)):
            for point in table_points(new_tables[key]):
                change = lookup(new_tables[key], *point) - lookup(old_tables[key], *point)
                if abs(change) > abs(worst[0]):
                    worst = (change, key)
        print(f"compare_views: {mode} {corner}: {len(new_tables)} tables, largest change {worst[0]:+.3f} ps"
              + (f" ({worst[1][0]} {worst[1][2]} {worst[1][4]})" if worst[1] else ""))
        if abs(worst[0]) > args.limit_ps:
            fail(f"{mode} {corner}: {worst[1][0]} {worst[1][2]} {worst[1][4]} moved {worst[0]:+.3f} ps, over {args.limit_ps} ps")

if failures:
    print(f"compare_views: FAIL, {len(failures)} differences")
    sys.exit(1)
print("compare_views: PASS")
