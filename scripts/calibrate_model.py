#!/usr/bin/env python3
"""Timing model calibration against the block."""

import argparse
import pathlib
import re
import sys

GUARD_PS = 2.0
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TEMPLATE = "constraint_slews"
DELAY_TEMPLATE = "delay_slew_load"
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TIMING = re.compile(r"^(\s*)timing\(\) \{$")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
TABLE = re.compile(r"^(\s*)(\w+)\((\w+)\) \{$")
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);$')
VALUES = re.compile(r'^\s*values\("([^"]*)"\);$')
TEMPLATE = re.compile(r"^\s*lu_table_template\((\w+)\) \{$")
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
CAPACITANCE = re.compile(r"^\s*capacitance : ([-0-9.eE+]+);$")


class CalibrationError(Exception):
    pass


def read_slacks(path):
    """{port: (side, setup, hold)} from a port slack table, None where untimed."""
    if not path.is_file():
        raise CalibrationError(f"{path}: missing")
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


def point_path(budget_path, point):
    """The slack table of a point, named after the budget point's table."""
    return budget_path if point == "budget" else budget_path.with_name(f"{budget_path.stem}_{point}.tsv")


def read_index(path):
    """Calibration drivers and loads (fF), from the view points."""
    text = path.read_text()
    drivers = re.search(r"^set view_drivers \{([^}]*)\}$", text, re.M)
    loads = re.search(r"^set view_loads \{([^}]*)\}$", text, re.M)
    if not drivers or not loads:
        raise CalibrationError(f"{path}: no view_drivers or view_loads")
    drivers = drivers.group(1).split()
    loads = [float(value) for value in loads.group(1).split()]
    if len(loads) < 2 or loads != sorted(set(loads)):
        raise CalibrationError(f"{path}: the loads do not rise")
    if len(drivers) + 1 != len(loads):
        raise CalibrationError(f"{path}: {len(drivers)} drivers for {len(loads)} loads, which the data points pair")
    return drivers, loads


def calibration_points(count):
    return ["budget"] + [f"{group}_{index}" for group in ("data", "clock") for index in range(count)]


def read_slews(path):
    """{port: (rise, fall)} transitions (ps) at the model's inputs."""
    if not path.is_file():
        raise CalibrationError(f"{path}: missing")
    slews = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CalibrationError(f"{path}:{number}: unparsed line: {line}")
        slews[fields[0]] = (float(fields[1]), float(fields[2]))
    return slews


def rising(values):
    """Groups of positions, each led by a value above all before it. Of two
    drivers of near strength, the stronger can give the slower edge at a small
    load, and its point then joins the group of the last point above it."""
    groups = []
    for position, value in enumerate(values):
        if not groups or value > values[groups[-1][0]]:
            groups.append([position])
        else:
            groups[-1].append(position)
    return groups


def merged(matrix, row_groups, column_groups):
    """The largest entry over each group of rows and columns, which is the
    most pessimistic shift."""
    return [[max(matrix[row][column] for row in rows for column in columns) for columns in column_groups]
            for rows in row_groups]


def group_end(lines, start):
    """Index of the line that closes the group opened at start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise CalibrationError(f"group at line {start + 1} is not closed")


def interpolate(index, values, at):
    """Linear lookup of a 1-D table, extended past its ends."""
    if len(index) == 1:
        return values[0]
    position = 1
    while position < len(index) - 1 and index[position] < at:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (at - low) / (high - low)


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def table_lines(indent, name, template, index_1, index_2, rows):
    """A 2-D table group."""
    inner = indent + "  "
    lines = [f"{indent}{name}({template}) {{",
             f'{inner}index_1("{", ".join(f"{value:g}" for value in index_1)}");',
             f'{inner}index_2("{", ".join(f"{value:g}" for value in index_2)}");']
    texts = ['"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows]
    for number, text in enumerate(texts):
        opening = f"{inner}values(" if number == 0 else f"{inner}       "
        closing = ");" if number == len(texts) - 1 else ", \\"
        lines.append(opening + text + closing)
    lines.append(f"{indent}}}")
    return lines


class Calibration:
    def __init__(self, count, loads, block, model, slews, guard):
        self.count = count
        self.loads = loads
        self.block = block
        self.model = model
        self.slews = slews
        self.guard = guard
        self.shifts = {"setup": [], "hold": [], "late": [], "early": []}
        self.ranges = {"data": [], "clock": []}

    def excess(self, port, column, point):
        """The model's slack less the block's at one point, plus the guard."""
        block_slack = self.block[point].get(port, (None, None, None))[column]
        model_slack = self.model[point].get(port, (None, None, None))[column]
        if block_slack is None or model_slack is None:
            check = "setup" if column == 1 else "hold"
            raise CalibrationError(f"{port} has an arc, but the block or the model times no {check} path at {point}")
        return model_slack - block_slack + self.guard

    def transitions(self, port, group, edge):
        """Positions and the model's transitions at a port over the data or
        clock points, leaving out any point whose transition does not rise."""
        values = []
        for index in range(self.count):
            found = self.slews[f"{group}_{index}"].get(port)
            if found is None:
                raise CalibrationError(f"{port}: no transition at {group}_{index}")
            values.append(found[edge])
        if values[0] != 0:
            raise CalibrationError(f"{port}: transition {values[0]} ps at {group}_0, not an ideal edge")
        groups = rising(values)
        self.ranges[group] += [values[rows[0]] for rows in groups[1:]]
        return groups, [values[rows[0]] for rows in groups]

    def surface(self, port, column, side):
        """Shifts over (data driver, clock driver) for an input, or (clock driver, load) for an output.

        The data drivers and the loads are timed together at data_N, the clock
        drivers at clock_N, and the two add, since they act on separate paths."""
        along = [self.excess(port, column, f"data_{index}") for index in range(self.count)]
        clock = [self.excess(port, column, f"clock_{index}") for index in range(self.count)]
        clock = [value - clock[0] for value in clock]
        if side == "input":
            return [[data + delta for delta in clock] for data in along]
        return [[load + delta for load in along] for delta in clock]

    def constraint_group(self, port, group, check, timed):
        """The arc's tables, moved to the slack of timed: the port, or for an
        input timed against each clock, its row PORT@CLOCK."""
        shifts = self.surface(timed, 1 if check == "setup" else 2, "input")
        related = [found.group(1) for found in map(RELATED.match, group) if found]
        if len(related) != 1:
            raise CalibrationError(f"{port}: the {check} arc has no related pin")
        clock_kept, clock_index = self.transitions(related[0], "clock", 0)
        result = []
        index = 0
        while index < len(group):
            match = TABLE.match(group[index])
            if not match or match.group(2) not in CONSTRAINT_TABLES:
                result.append(group[index])
                index += 1
                continue
            end = group_end(group, index)
            values = [numbers(found.group(1)) for found in map(VALUES.match, group[index:end]) if found]
            if len(values) != 1 or len(values[0]) != 1:
                raise CalibrationError(f"{port}: the raw {check} table {match.group(2)} is not one scalar")
            raw = values[0][0]
            data_kept, data_index = self.transitions(port, "data", 0 if match.group(2) == "rise_constraint" else 1)
            table = merged(shifts, data_kept, clock_kept)
            self.shifts[check] += [value for row in table for value in row]
            rows = [[raw + shift for shift in row] for row in table]
            result += table_lines(match.group(1), match.group(2), CONSTRAINT_TEMPLATE, data_index, clock_index, rows)
            index = end + 1
        return result

    def delay_group(self, port, group, column, sign, own_load):
        surface = self.surface(port, column, "output")
        related = [found.group(1) for found in map(RELATED.match, group) if found]
        if len(related) != 1:
            raise CalibrationError(f"{port}: the clock-to-output arc has no related pin")
        clock_kept, clock_index = self.transitions(related[0], "clock", 0)
        shifts = [[sign * value for value in row]
                  for row in merged(surface, clock_kept, [[load] for load in range(len(self.loads))])]
        self.shifts["late" if column == 1 else "early"] += [value for row in shifts for value in row]
        result = []
        index = 0
        while index < len(group):
            match = TABLE.match(group[index])
            if not match or match.group(2) not in DELAY_TABLES:
                result.append(group[index])
                index += 1
                continue
            end = group_end(group, index)
            raw_index = [numbers(found.group(1)) for found in map(INDEX.match, group[index:end]) if found]
            values = [numbers(found.group(1)) for found in map(VALUES.match, group[index:end]) if found]
            if len(raw_index) != 1 or len(values) != 1 or len(raw_index[0]) != len(values[0]):
                raise CalibrationError(f"{port}: the raw table {match.group(2)} is not one row over the load")
            loads = [load + own_load for load in self.loads]
            raw = [interpolate(raw_index[0], values[0], load) for load in loads]
            rows = [[value + shift for value, shift in zip(raw, row)] for row in shifts]
            result += table_lines(match.group(1), match.group(2), DELAY_TEMPLATE, clock_index, loads, rows)
            index = end + 1
        return result


def calibrate(raw_lines, calibration):
    """The calibrated lines."""
    seen = set()
    result = []
    port = None
    own_load = None
    index = 0
    templates = 0
    while index < len(raw_lines):
        line = raw_lines[index]

        # New templates after the raw model's last one
        if TEMPLATE.match(line):
            end = group_end(raw_lines, index)
            result += raw_lines[index:end + 1]
            index = end + 1
            templates += 1
            if not TEMPLATE.match(raw_lines[index] if index < len(raw_lines) else ""):
                slews = ", ".join(f"{value:g}" for value in calibration.transitions("core_clk", "clock", 0)[1])
                loads = ", ".join(f"{value:g}" for value in calibration.loads)
                result += [f"  lu_table_template({CONSTRAINT_TEMPLATE}) {{",
                           "    variable_1 : constrained_pin_transition;",
                           "    variable_2 : related_pin_transition;",
                           f'    index_1("{slews}");',
                           f'    index_2("{slews}");',
                           "  }",
                           f"  lu_table_template({DELAY_TEMPLATE}) {{",
                           "    variable_1 : input_net_transition;",
                           "    variable_2 : total_output_net_capacitance;",
                           f'    index_1("{slews}");',
                           f'    index_2("{loads}");',
                           "  }"]
            continue
        match = PIN.match(line)
        if match:
            port = match.group(1)
            own_load = None
        match = CAPACITANCE.match(line)
        if match and port is not None:
            own_load = float(match.group(1))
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
        # An input with a row for each clock is calibrated arc by arc
        related = [found.group(1) for found in map(RELATED.match, group) if found]
        timed = port
        if kind in ("setup_rising", "hold_rising") and len(related) == 1 \
                and f"{port}@{related[0]}" in calibration.block["budget"]:
            timed = f"{port}@{related[0]}"
        if (timed, kind) in seen:
            raise CalibrationError(f"{port} has two {kind} arcs, which the calibration does not handle")
        seen.add((timed, kind))
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            result.extend(group)
            continue
        if kind in ("setup_rising", "hold_rising"):
            result += calibration.constraint_group(port, group, "setup" if kind == "setup_rising" else "hold", timed)
            continue
        if kind != "rising_edge":
            raise CalibrationError(f"{port} has a {kind} arc, which the calibration does not handle")

        # The late clock-to-output times setup, and an early copy times hold.
        # The timer adds the output pin's own capacitance to the load, so the
        # load index is the model's whole load at each point.
        if own_load is None:
            raise CalibrationError(f"output {port} has no capacitance")
        result += calibration.delay_group(port, group, 1, 1, own_load)
        if calibration.block["budget"][port][2] is None:
            continue
        early = calibration.delay_group(port, group, 2, -1, own_load)
        position = next(number for number, text in enumerate(early) if TIMING_TYPE.match(text))
        indent = re.match(r"^\s*", early[position]).group(0)
        early.insert(position + 1, f'{indent}sdf_cond : "early";')
        result += early
    if templates == 0:
        raise CalibrationError("the raw model has no table template")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", type=pathlib.Path, required=True, help="model from write_timing_model")
    parser.add_argument("--block", type=pathlib.Path, required=True,
                        help="port slacks of the block at the budget point; the other points' tables sit beside it")
    parser.add_argument("--model", type=pathlib.Path, required=True,
                        help="port slacks of the raw model, likewise, with its transitions in *_slews.tsv")
    parser.add_argument("--points", type=pathlib.Path, required=True, help="flow/view_points.tcl")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="calibrated model")
    parser.add_argument("--guard", type=float, default=GUARD_PS, help="slack left below the block's (ps)")
    args = parser.parse_args()

    try:
        print(f"calibrate_model: reading {args.raw}")
        raw_lines = args.raw.read_text().splitlines()
        drivers, loads = read_index(args.points)
        points = calibration_points(len(loads))
        block = {point: read_slacks(point_path(args.block, point)) for point in points}
        model = {point: read_slacks(point_path(args.model, point)) for point in points}
        slews = {point: read_slews(point_path(args.model, point).with_name(point_path(args.model, point).stem + "_slews.tsv"))
                 for point in points}
        if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;$', line) for line in raw_lines):
            raise CalibrationError(f"{args.raw}: time unit is not 1ps")
        calibration = Calibration(len(loads), loads, block, model, slews, args.guard)
        lines = calibrate(raw_lines, calibration)
    except (CalibrationError, OSError, ValueError) as error:
        print(f"calibrate_model: FAIL: {error}")
        return 1

    # Say in the header what was changed, after the generator's lines
    data, clock = calibration.ranges["data"], calibration.ranges["clock"]
    header = [
        "Calibrated by scripts/calibrate_model.py from the model that write_timing_model wrote.",
        f"Each arc is a table that gives, at each index point, the block's slack at its port less {args.guard:g} ps",
        "under the budget SDC. Setup and hold go over the input's and the clock's transition, clock-to-output",
        f"over the clock's transition and the output load ({loads[0]:g} to {loads[-1]:g} fF). The transitions are the",
        f"model's own with an ideal edge and with the drivers {', '.join(drivers)}:",
        f"{min(data):.1f} to {max(data):.1f} ps on the data inputs and {min(clock):.1f} to {max(clock):.1f} ps on the clocks.",
        "This folds in the derates, which write_timing_model sets aside, and the early clock path.",
        'Each output gains a second clock-to-output arc, sdf_cond "early", from the earliest change, for hold.',
    ]
    for kind, label in (("setup", "setup constraints"), ("hold", "hold constraints"),
                        ("late", "late clock-to-output"), ("early", "early clock-to-output")):
        values = calibration.shifts[kind]
        if values:
            header.append(f"Moved the {label} by {min(values):+.1f} to {max(values):+.1f} ps.")
    origin = 0
    while origin < len(lines) and lines[origin].startswith("/*"):
        origin += 1
    lines[origin:origin] = [f"/* {text} */" for text in header]
    args.out.write_text("\n".join(lines) + "\n")
    for text in header[5:6] + header[8:]:
        print(f"calibrate_model: {text}")
    print(f"calibrate_model: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
