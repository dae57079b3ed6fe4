#!/usr/bin/env python3
"""Timing model calibration against the block."""

import argparse
import pathlib
import re
import sys

GUARD_PS = 1.0
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TIMING = re.compile(r"^(\s*)timing\(\) \{$")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
TABLE = re.compile(r"^\s*(\w+)\((?:\w+)\) \{$")
VALUES = re.compile(r'^(\s*values\()(.*)(\);)$')


class CalibrationError(Exception):
    pass


def read_slacks(path):
    """{port: (side, setup, hold)} from a port slack table, None where untimed."""
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise CalibrationError(f"{path}:{number}: unparsed line: {line}")
        port, side, setup, hold = fields
        slacks[port] = (side, *(None if value == "-" else float(value) for value in (setup, hold)))
    if not slacks:
        raise CalibrationError(f"{path}: no ports")
    return slacks


def shift_values(line, shift):
    """A values(...) line with every entry moved by shift ps."""
    match = VALUES.match(line)
    if not match:
        raise CalibrationError(f"unparsed table line: {line.strip()}")
    rows = re.findall(r'"([^"]*)"', match.group(2))
    moved = ['"' + ",".join(f"{float(value) + shift:.5f}" for value in row.split(",")) + '"' for row in rows]
    return match.group(1) + ", ".join(moved) + match.group(3)


def shift_group(lines, tables, shift):
    """Lines of a timing group with the named tables moved by shift ps."""
    result = []
    table = None
    for line in lines:
        match = TABLE.match(line)
        if match:
            table = match.group(1)
        if table in tables and line.lstrip().startswith("values("):
            line = shift_values(line, shift)
        result.append(line)
    return result


def group_end(lines, start):
    """Index of the line that closes the group opened at start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise CalibrationError(f"group at line {start + 1} is not closed")


def calibrate(raw_lines, block, model, guard):
    """The calibrated lines and the shifts made, by kind."""
    shifts = {"setup": [], "hold": [], "late": [], "early": []}
    seen = set()
    result = []
    port = None
    index = 0
    while index < len(raw_lines):
        line = raw_lines[index]
        match = PIN.match(line)
        if match:
            port = match.group(1)
        match = TIMING.match(line)
        if not match or port is None:
            result.append(line)
            index += 1
            continue

        # One timing group of a data port
        end = group_end(raw_lines, index)
        group = raw_lines[index:end + 1]
        index = end + 1
        kinds = [TIMING_TYPE.match(text).group(1) for text in group if TIMING_TYPE.match(text)]
        if len(kinds) != 1:
            raise CalibrationError(f"timing group of {port} has {len(kinds)} timing types")
        kind = kinds[0]
        if (port, kind) in seen:
            raise CalibrationError(f"{port} has two {kind} arcs, which the calibration does not handle")
        seen.add((port, kind))
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            result.extend(group)
            continue
        if port not in block or port not in model:
            raise CalibrationError(f"{port} has a {kind} arc but no row in the block or model table")
        _, block_setup, block_hold = block[port]
        _, model_setup, model_hold = model[port]

        # Setup and hold constraints move by the model's excess slack
        if kind in ("setup_rising", "hold_rising"):
            check = "setup" if kind == "setup_rising" else "hold"
            block_slack, model_slack = (block_setup, model_setup) if check == "setup" else (block_hold, model_hold)
            if block_slack is None or model_slack is None:
                raise CalibrationError(f"{port} has a {kind} arc but the block or the model times no {check} path")
            shift = model_slack - block_slack + guard
            shifts[check].append(shift)
            result.extend(shift_group(group, CONSTRAINT_TABLES, shift))
            continue
        if kind != "rising_edge":
            raise CalibrationError(f"{port} has a {kind} arc, which the calibration does not handle")

        # The late clock-to-output times setup, and an early copy times hold
        if block_setup is None or model_setup is None:
            raise CalibrationError(f"{port} has a clock-to-output arc but no setup path in the block or the model")
        shift = model_setup - block_setup + guard
        shifts["late"].append(shift)
        result.extend(shift_group(group, DELAY_TABLES, shift))
        if block_hold is None:
            continue
        if model_hold is None:
            raise CalibrationError(f"{port} has a hold path in the block but not in the model")
        shift = -(model_hold - block_hold + guard)
        shifts["early"].append(shift)
        early = shift_group(group, DELAY_TABLES, shift)
        position = next(number for number, text in enumerate(early) if TIMING_TYPE.match(text))
        indent = re.match(r"^\s*", early[position]).group(0)
        early.insert(position + 1, f'{indent}sdf_cond : "early";')
        result.extend(early)
    return result, shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", type=pathlib.Path, required=True, help="model from write_timing_model")
    parser.add_argument("--block", type=pathlib.Path, required=True, help="port slacks of the block")
    parser.add_argument("--model", type=pathlib.Path, required=True, help="port slacks of the raw model")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="calibrated model")
    parser.add_argument("--guard", type=float, default=GUARD_PS, help="slack left below the block's (ps)")
    args = parser.parse_args()

    try:
        print(f"calibrate_model: reading {args.raw}")
        raw_lines = args.raw.read_text().splitlines()
        block = read_slacks(args.block)
        model = read_slacks(args.model)
        if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;$', line) for line in raw_lines):
            raise CalibrationError(f"{args.raw}: time unit is not 1ps")
        lines, shifts = calibrate(raw_lines, block, model, args.guard)
    except (CalibrationError, OSError, ValueError) as error:
        print(f"calibrate_model: FAIL: {error}")
        return 1

    # Say in the header what was changed, after the generator's lines
    header = [
        "Calibrated by scripts/calibrate_model.py from the model that write_timing_model wrote.",
        f"Every arc is moved so that, under the budget SDC, each port's slack equals the block's less {args.guard:g} ps.",
        "This folds in the derates, which write_timing_model sets aside, and the early clock path.",
        'Each output gains a second clock-to-output arc, sdf_cond "early", from the earliest change, for hold.',
    ]
    for kind, label in (("setup", "setup constraints"), ("hold", "hold constraints"),
                        ("late", "late clock-to-output"), ("early", "early clock-to-output")):
        values = shifts[kind]
        if values:
            header.append(f"Moved {len(values)} {label} by {min(values):+.1f} to {max(values):+.1f} ps.")
    origin = 0
    while origin < len(lines) and lines[origin].startswith("/*"):
        origin += 1
    lines[origin:origin] = [f"/* {text} */" for text in header]
    args.out.write_text("\n".join(lines) + "\n")
    for text in header[4:]:
        print(f"calibrate_model: {text}")
    print(f"calibrate_model: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
