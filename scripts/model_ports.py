#!/usr/bin/env python3
"""Timing models against the block, port by port."""

import argparse
import pathlib
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
# How far a model's slack may sit below the block's (ps)
MAX_BELOW_PS = 15.0


class PortError(Exception):
    pass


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


def compare(corner, mode, block, model):
    """Problems of every port whose model slack leaves the window."""
    problems = []
    for port, (side, *block_slacks) in sorted(block.items()):
        if port not in model:
            problems.append(f"{corner} {mode}: {port} is not a port of the model")
            continue
        for check, block_slack, model_slack in zip(("setup", "hold"), block_slacks, model[port][1:]):
            where = f"{corner} {mode} {check} {port}"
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
        problems.append(f"{corner} {mode}: model port {port} is not a port of the block")
    return problems


def summary(mode, lines, block, model):
    """One row for each budget line: its worst block port for setup and for hold, and the model there."""
    rows = []
    for heading, side, clock, budget, ports in lines:
        row = [mode, heading, side, clock, budget]
        for column in (1, 2):
            timed = [(block[port][column], port) for port in ports.split() if port in block and block[port][column] is not None]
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
    args = parser.parse_args()
    work = args.views / "work"
    problems = []
    compared = 0

    for corner, tag in CORNERS.items():
        rows = []
        for mode in MODES:
            try:
                block = read_slacks(work / f"block_{mode}_{corner}.tsv")
                model = read_slacks(work / f"model_{mode}_{corner}.tsv")
                lines = read_table(work / f"lines_{mode}_{corner}.tsv", 5)
            except PortError as error:
                problems.append(str(error))
                continue
            found = compare(corner, mode, block, model)
            problems += found
            compared += len(block)
            rows += summary(mode, lines, block, model)
            print(f"model_ports: {corner} {mode}: {len(block)} ports, {len(found)} outside the window")

        # Table of the worst port of each budget line
        layout = "{:<6} {:<24} {:<6} {:<10} {:>6}  {:<16} {:>7} {:>7}  {:<16} {:>7} {:>7}"
        text = [f"Model against block at {tag} (ps): slack at the block's worst port of each budget line",
                layout.format("mode", "interface", "side", "clock", "budget", "setup port", "model", "block",
                              "hold port", "model", "block")]
        text += [layout.format(*row) for row in rows]
        (args.views / f"ports_{corner}.txt").write_text("\n".join(text) + "\n")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems or not compared:
        print(f"model_ports: {len(problems)} problems")
        return 1
    print(f"model_ports: every model within {MAX_BELOW_PS:g} ps below the block at {compared} port rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
