# Cells and nets of an ECO, for its picture

import os
import sys

import odb

final_path = os.environ["ECO_DB"]
start_path = os.environ["ECO_START_DB"]
out_dir = os.environ["ECO_DATA"]
net_files = os.environ["ECO_NETS"].split()


def fail(message):
    print(f"FAIL: eco_data: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


final = read(final_path)
start = read(start_path)
os.makedirs(out_dir, exist_ok=True)

# Name the cells that the ECO added and removed
start_cells = {inst.getName() for inst in start.getInsts() if inst.getMaster().getType() != "CORE_SPACER"}
final_cells = {inst.getName() for inst in final.getInsts() if inst.getMaster().getType() != "CORE_SPACER"}
added = sorted(final_cells - start_cells)
removed = sorted(start_cells - final_cells)
print(f"eco_data: {len(added)} cells added, {len(removed)} removed")

# Write the die, the memories and every cell, marking the ECO's
with open(os.path.join(out_dir, "cells.tsv"), "w") as handle:
    die = final.getDieArea()
    handle.write(f"die\t-\t{microns(final, die.xMin())}\t{microns(final, die.yMin())}\t"
                 f"{microns(final, die.xMax())}\t{microns(final, die.yMax())}\n")
    for block, names, kind in ((final, None, None), (start, set(removed), "removed")):
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() == "CORE_SPACER":
                continue
            if names is not None and inst.getName() not in names:
                continue
            box = inst.getBBox()
            if kind is None:
                kind_here = "memory" if master.isBlock() else ("added" if inst.getName() in added else "cell")
            else:
                kind_here = kind
            handle.write(f"{kind_here}\t{inst.getName()}\t{microns(block, box.xMin())}\t{microns(block, box.yMin())}\t"
                         f"{microns(block, box.xMax())}\t{microns(block, box.yMax())}\n")

# Write each touched net as lines from its driver to its loads
count = 0
with open(os.path.join(out_dir, "nets.tsv"), "w") as handle:
    names = set()
    for path in net_files:
        if not os.path.isfile(path):
            fail(f"no net list {path}")
        names.update(line.strip() for line in open(path) if line.strip())
    for name in sorted(names):
        net = final.findNet(name)
        if net is None:
            fail(f"net {name} is not in {final_path}")
        points = []
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            point = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            points.insert(0, point) if iterm.isOutputSignal() else points.append(point)
        # A port drives the net it takes in, and loads the net it sends out
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            point = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            points.insert(0, point) if bterm.getIoType() == "INPUT" else points.append(point)
        for x, y in points[1:]:
            handle.write(f"{name}\t{microns(final, points[0][0])}\t{microns(final, points[0][1])}\t"
                         f"{microns(final, x)}\t{microns(final, y)}\n")
        count += 1
print(f"eco_data: {count} touched nets written to {out_dir}")
