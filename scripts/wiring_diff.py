# Net wiring difference between two databases

import os
import sys
import time

import odb

Decoder = odb.dbWireDecoder

if len(sys.argv) not in (3, 4):
    print("usage: openroad -python -exit -no_init scripts/wiring_diff.py FIRST.odb SECOND.odb [ALLOWED_NETS]")
    sys.exit(2)
started = time.time()


def read_block(path):
    if not os.path.isfile(path):
        print(f"wiring_diff: {path} not found")
        sys.exit(2)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        print(f"wiring_diff: cannot read {path}: {error}")
        sys.exit(2)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"wiring_diff: {path} holds no design")
        sys.exit(2)
    return db, db.getChip().getBlock()


def wire_shapes(net):
    """Sorted wire shapes of a net: (layer, box) for wires and patches, (via, x, y) for vias."""
    wire = net.getWire()
    if wire is None:
        return ()
    decoder = Decoder()
    decoder.begin(wire)
    shape = odb.dbShape()
    shapes = []
    layer = None
    point = None
    opened = False
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return tuple(sorted(shapes))
        if opcode in (Decoder.SHORT, Decoder.VWIRE):
            raise ValueError(f"{net.getName()} has a short or virtual path, which is not compared")
        if opcode in (Decoder.PATH, Decoder.JUNCTION):
            layer = decoder.getLayer()
            opened = opcode == Decoder.JUNCTION
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()[:2]
            if opened:
                wire.getShape(decoder.getJunctionId(), shape)
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            opened = True
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            shapes.append((via.getName(), point[0], point[1]))
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
        elif opcode == Decoder.RECT:
            # Patch offsets are read from the wire's data words, since the
            # decoder returns them only through reference arguments.
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append((layer.getName(), point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append((swire.getWireType(), box.getWireShapeType(), via.getName()) + tuple(box.getViaXY()))
            else:
                shapes.append((swire.getWireType(), box.getWireShapeType(), box.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return tuple(sorted(shapes))


def wiring(block):
    result = {}
    for net in block.getNets():
        result[net.getName()] = (wire_shapes(net), special_shapes(net), net.isSpecial())
    return result


first_path, second_path = sys.argv[1], sys.argv[2]
allowed = set()
if len(sys.argv) == 4:
    try:
        with open(sys.argv[3]) as handle:
            allowed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        print(f"wiring_diff: cannot read the allowed list: {error}")
        sys.exit(2)

# Decode both databases
try:
    first_db, first_block = read_block(first_path)
    first = wiring(first_block)
    second_db, second_block = read_block(second_path)
    second = wiring(second_block)
except ValueError as error:
    print(f"wiring_diff: {error}")
    sys.exit(2)
print(f"wiring_diff: {len(first)} nets in {first_path}, {len(second)} in {second_path} ({time.time() - started:.1f} s)")

# Compare net by net
differing = []
for name in sorted(set(first) | set(second)):
    if name not in first or name not in second:
        reason = f"only in {first_path if name in first else second_path}"
    elif first[name] == second[name]:
        continue
    else:
        (wire_a, special_a, flag_a), (wire_b, special_b, flag_b) = first[name], second[name]
        parts = []
        if wire_a != wire_b:
            parts.append(f"wire {len(wire_a)} -> {len(wire_b)} shapes, {len(set(wire_a) ^ set(wire_b))} unmatched")
        if special_a != special_b:
            parts.append(f"special wiring {len(special_a)} -> {len(special_b)} shapes")
        if flag_a != flag_b:
            parts.append(f"special flag {flag_a} -> {flag_b}")
        reason = ", ".join(parts)
    differing.append((name, reason))

shape_count = sum(len(wire) + len(special) for wire, special, _ in first.values())
disallowed = [(name, reason) for name, reason in differing if name not in allowed]
for name, reason in differing:
    print(f"  {'allowed' if name in allowed else 'DIFFERS'} {name}: {reason}")
print(f"wiring_diff: {len(set(first) | set(second))} nets ({shape_count} shapes in the first) compared,"
      f" {len(differing)} differ, {len(differing) - len(disallowed)} of them allowed, {len(disallowed)} not allowed")
if disallowed:
    print("wiring_diff: FAIL")
    sys.exit(1)
print("wiring_diff: PASS")
