#!/usr/bin/env python3
"""Model against block tables for the integration guide."""

import argparse
import pathlib
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
NAMES = {
    ("Activation link", "input"): "activation in",
    ("Activation link", "output"): "activation out",
    ("Code link", "input"): "code in",
    ("Code link", "output"): "code out",
    ("Result link", "input"): "result in",
    ("Result link", "output"): "result out",
    ("Pass-through bus", "input"): "pass-through in",
    ("Pass-through bus", "output"): "pass-through out",
    ("AHB-Lite slave", "input"): "AHB in",
    ("AHB-Lite slave", "output"): "AHB out",
    ("Scan ports", "input"): "scan in",
    ("Scan ports", "output"): "scan out",
    ("Scan enable", "input"): "scan enable",
}


def read_ports(path):
    """Rows of a ports_CORNER.txt table."""
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[1].startswith("mode"):
        raise ValueError(f"{path}: no table")
    rows = []
    for line in lines[2:]:
        mode, rest = line[:6].strip(), line[7:]
        heading, rest = rest[:24].strip(), rest[25:].split()
        if len(rest) != 9:
            raise ValueError(f"{path}: unparsed row: {line}")
        side, clock, budget, setup_port, setup_model, setup_block, hold_port, hold_model, hold_block = rest
        if (heading, side) not in NAMES:
            raise ValueError(f"{path}: unknown budget line {heading} {side}")
        name = NAMES[(heading, side)] + (" (chain 15)" if heading.startswith("Scan") and clock == "fabric_clk" else "")
        rows.append([mode, name, budget, setup_port, setup_model, setup_block, hold_port, hold_model, hold_block])
    return rows


def table(title, heading, rows):
    widths = [max(len(str(row[index])) for row in rows + [heading]) for index in range(len(heading))]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [f".. table:: {title}", "", rule,
            "   " + "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    text += ["   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of make handoff")
    parser.add_argument("--run", required=True, help="name of the run, for the table titles")
    args = parser.parse_args()
    heading = ["Mode", "Interface", "Budget", "Setup port", "Model", "Block", "Hold port", "Model", "Block"]
    for corner, tag in CORNERS.items():
        try:
            rows = read_ports(args.views / f"ports_{corner}.txt")
        except (OSError, ValueError) as error:
            print(f"port_tables: FAIL: {error}", file=sys.stderr)
            return 1
        rows = [row[:3] + [f"``{row[3]}``"] + row[4:6] + [f"``{row[6]}``"] + row[7:] if row[3] != "-" else row
                for row in rows]
        print(table(f"Slack at {tag}, model and block, {args.run} (ps)", heading, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
