#!/usr/bin/env python3
"""Timing models against the block, port by port."""

import argparse
import pathlib
import re
import sys

from calibrate_model import CalibrationError, calibration_points, read_index

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
# How far a model's slack may sit below the block's (ps)
MAX_BELOW_PS = 15.0


WINDOW_LAYOUT = "{:<8} {:<6} {:<12}" + " {:>8} {:>8}" * 4


class PortError(Exception):
    pass


def view_points(path):
    """The calibration's points, then the points that it never used."""
    _, loads = read_index(path)
    checks = re.search(r"^set view_checks \{([^}]*)\}$", path.read_text(), re.M)
    if not checks or checks.group(1).split()[0] != "budget":
        raise CalibrationError(f"{path}: no view_checks that start at the budget point")
    return calibration_points(len(loads)) + checks.group(1).split()[1:]


def read_table(path, fields):
    if not path.is_file():
        raise PortError(f"{path}: missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        values = line.split("\t")
        if len(values) != fields:
            raise PortError(f"{path}:{number}: unparsed line: {line}")
        rows.append(values)
    if not rows:
        raise PortError(f"{path}: empty")
    return rows


def read_slacks(path):
    slacks = {}
    for port, side, setup, hold in read_table(path, 4):
        try:
            slacks[port] = (side, *(None if value == "-" else float(value) for value in (setup, hold)))
        except ValueError:
            raise PortError(f"{path}: unparsed slack of {port}")
    return slacks


def compare(corner, mode, point, block, model):
    """Problems of every port whose model slack leaves the window, and the
    least and most model less block slack of each side and check."""
    problems = []
    spread = {}
    for port, (side, *block_slacks) in sorted(block.items()):
        if port not in model:
            problems.append(f"{corner} {mode}: {port} is not a port of the model at {point}")
            continue
        for check, block_slack, model_slack in zip(("setup", "hold"), block_slacks, model[port][1:]):
            where = f"{corner} {mode} {check} {port} at {point}"
            if block_slack is not None and model_slack is not None:
                low, high = spread.get((side, check), (float("inf"), float("-inf")))
                difference = model_slack - block_slack
                spread[(side, check)] = (min(low, difference), max(high, difference))
            if block_slack is None and model_slack is None:
                continue
            if model_slack is None:
                problems.append(f"{where}: the block times {block_slack:.1f} ps, the model no path")
            elif block_slack is None:
                problems.append(f"{where}: the model times {model_slack:.1f} ps, the block no path")
            elif model_slack > block_slack:
                problems.append(f"{where}: model slack {model_slack:.1f} ps is above the block's {block_slack:.1f} ps")
            elif model_slack < block_slack - MAX_BELOW_PS:
                problems.append(f"{where}: model slack {model_slack:.1f} ps is more than {MAX_BELOW_PS:g} ps "
                                f"below the block's {block_slack:.1f} ps")
    for port in sorted(set(model) - set(block)):
        problems.append(f"{corner} {mode}: model port {port} is not a port of the block at {point}")
    return problems, spread


def summary(mode, lines, block, model):
    """One row for each budget line: its worst block port for setup and for hold, and the model there."""
    rows = []
    for heading, side, clock, budget, ports in lines:
        row = [mode, heading, side, clock, budget]
        # An input timed against each clock has a row for each: take the line's clock
        names = [f"{port}@{clock}" if f"{port}@{clock}" in block else port for port in ports.split()]
        for column in (1, 2):
            timed = [(block[port][column], port) for port in names if port in block and block[port][column] is not None]
            if not timed:
                row += ["-", "-", "-"]
                continue
            slack, port = min(timed)
            found = model.get(port, (None, None, None))[column]
            row += [port, "-" if found is None else f"{found:.1f}", f"{slack:.1f}"]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of make handoff")
    parser.add_argument("--points", type=pathlib.Path, required=True, help="flow/view_points.tcl")
    args = parser.parse_args()
    work = args.views / "work"
    problems = []
    compared = 0
    try:
        points = view_points(args.points)
    except (CalibrationError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    window = ["Model less block slack (ps), least and most over the ports of each side",
              WINDOW_LAYOUT.format("corner", "mode", "point", "in setup", "", "in hold", "",
                                   "out setup", "", "out hold", "")]
    for corner, tag in CORNERS.items():
        rows = []
        for mode in MODES:
            for point in points:
                name = "" if point == "budget" else f"_{point}"
                try:
                    block = read_slacks(work / f"block_{mode}_{corner}{name}.tsv")
                    model = read_slacks(work / f"model_{mode}_{corner}{name}.tsv")
                    if point == "budget":
                        lines = read_table(work / f"lines_{mode}_{corner}.tsv", 5)
                except PortError as error:
                    problems.append(str(error))
                    continue
                found, spread = compare(corner, mode, point, block, model)
                problems += found
                compared += len(block)
                if point == "budget":
                    rows += summary(mode, lines, block, model)
                cells = []
                for key in (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")):
                    cells += [f"{value:+.1f}" for value in spread[key]] if key in spread else ["-", "-"]
                window.append(WINDOW_LAYOUT.format(corner, mode, point, *cells))
                print(f"model_ports: {corner} {mode} {point}: {len(block)} ports, {len(found)} outside the window")

        # Table of the worst port of each budget line
        layout = "{:<6} {:<24} {:<6} {:<10} {:>6}  {:<16} {:>7} {:>7}  {:<16} {:>7} {:>7}"
        text = [f"Model against block at {tag} (ps): slack at the block's worst port of each budget line",
                layout.format("mode", "interface", "side", "clock", "budget", "setup port", "model", "block",
                              "hold port", "model", "block")]
        text += [layout.format(*row) for row in rows]
        (args.views / f"ports_{corner}.txt").write_text("\n".join(text) + "\n")
    (args.views / "window.txt").write_text("\n".join(window) + "\n")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems or not compared:
        print(f"model_ports: {len(problems)} problems")
        return 1
    print(f"model_ports: every model within {MAX_BELOW_PS:g} ps below the block at {compared} port rows "
          f"over {len(points)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
