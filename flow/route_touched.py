# Route the nets of an ECO around the held wiring

import os
import shutil
import sys
import time

import odb
import openroad
from openroad import Design, Tech

Decoder = odb.dbWireDecoder
PATH_STARTS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
POINTS = (Decoder.POINT, Decoder.POINT_EXT)
VIAS = (Decoder.VIA, Decoder.TECH_VIA)

started = time.time()
step_started = started


def report(message):
    print(f"route_touched: {message}", flush=True)


def fail(message):
    print(f"route_touched: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def step_done(name):
    global step_started
    now = time.time()
    report(f"{name}: {now - step_started:.1f} s")
    step_started = now


def required(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def wire_shapes(wire):
    """Shapes of a wire in decoding order, as (layer or via, coordinates)."""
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
            return shapes
        if opcode in (Decoder.SHORT, Decoder.VWIRE):
            fail(f"{wire.getNet().getName()} has a short or virtual path, which is not handled")
        if opcode in PATH_STARTS:
            layer = decoder.getLayer()
            opened = opcode == Decoder.JUNCTION
        elif opcode in POINTS:
            point = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()[:2]
            if opened:
                wire.getShape(decoder.getJunctionId(), shape)
                shapes.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            opened = True
        elif opcode in VIAS:
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            shapes.append((via, tuple(point)))
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
        elif opcode == Decoder.RECT:
            # The decoder gives the patch offsets only through reference
            # arguments, so they are read from the wire's data words.
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))


def shape_keys(wire):
    if wire is None:
        return ()
    return tuple(sorted((owner.getName(),) + coordinates for owner, coordinates in wire_shapes(wire)))


def special_keys(net):
    keys = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                owner = box.getTechVia() or box.getBlockVia()
                position = tuple(box.getViaXY())
            else:
                owner = box.getTechLayer()
                position = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            keys.append((swire.getWireType(), box.getWireShapeType(), owner.getName()) + position)
    return tuple(sorted(keys))


def fingerprints(block, skip):
    return {net.getName(): (hash(shape_keys(net.getWire())), hash(special_keys(net)))
            for net in block.getNets() if net.getName() not in skip}


def open_nets(block, names):
    """Nets whose pins are not joined by their wiring, found from overlapping shapes."""
    found = []
    for name in names:
        net = block.findNet(name)
        groups = []
        pins = 0
        for iterm in net.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            groups.append([(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                           for layer, rect in iterm.getGeometries()])
            pins += 1
        for bterm in net.getBTerms():
            groups.append([(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                           for bpin in bterm.getBPins() for box in bpin.getBoxes()])
            pins += 1
        if pins < 2:
            continue
        if net.getWire() is None:
            found.append(name)
            continue
        for owner, coordinates in wire_shapes(net.getWire()):
            if isinstance(owner, odb.dbTechLayer):
                groups.append([(owner.getName(), coordinates)])
            else:
                x, y = coordinates
                groups.append([(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                               for box in owner.getBoxes()])
        parent = list(range(len(groups)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        by_layer = {}
        for index, group in enumerate(groups):
            for layer, rect in group:
                by_layer.setdefault(layer, []).append((rect, index))
        for boxes in by_layer.values():
            for first in range(len(boxes)):
                (ax0, ay0, ax1, ay1), a = boxes[first]
                for (bx0, by0, bx1, by1), b in boxes[first + 1:]:
                    if ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                        parent[root(a)] = root(b)
        if len({root(index) for index in range(pins)}) > 1:
            found.append(name)
    return found


def copy_wire(source, target_net, target_block):
    """Encode the source wire on the target net, mapping objects by name."""
    tech = target_block.getTech()
    junctions = {}
    created = 0

    def target_via(via):
        nonlocal created
        found = target_block.findVia(via.getName())
        if found is not None:
            return found
        copy = odb.dbVia.create(target_block, via.getName())
        if via.hasParams():
            params = via.getViaParams()
            params.setBottomLayer(tech.findLayer(params.getBottomLayer().getName()))
            params.setCutLayer(tech.findLayer(params.getCutLayer().getName()))
            params.setTopLayer(tech.findLayer(params.getTopLayer().getName()))
            copy.setViaParams(params)
        else:
            for box in via.getBoxes():
                odb.dbBox.create(copy, tech.findLayer(box.getTechLayer().getName()),
                                 box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if via.getViaGenerateRule() is not None:
            copy.setViaGenerateRule(tech.findViaGenerateRule(via.getViaGenerateRule().getName()))
        created += 1
        return copy

    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = Decoder()
    decoder.begin(source)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.SHORT, Decoder.VWIRE):
            fail(f"{target_net.getName()} has a short or virtual path, which is not handled")
        if opcode in (Decoder.PATH, Decoder.JUNCTION):
            wire_type = decoder.getWireType()
            start = tech.findLayer(decoder.getLayer().getName()) if opcode == Decoder.PATH \
                else junctions[decoder.getJunctionValue()]
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                rule = decoder.getRule()
                block_rule = target_block.findNonDefaultRule(rule.getNonDefaultRule().getName())
                encoder.newPath(start, wire_type, block_rule.getLayerRule(tech.findLayer(rule.getLayer().getName())))
            else:
                encoder.newPath(start, wire_type)
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension, 0)
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == Decoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        if opcode != Decoder.RULE and decoder.getColor() is not None:
            encoder.setColor(decoder.getColor())
    encoder.end()
    return created


# Inputs
# ORFS sets the LEF, liberty and layer variables. A run outside it sets them
# by hand to the same files and layers.
in_path = required("ROUTE_IN_DB")
nets_path = required("ROUTE_NETS")
out_path = required("ROUTE_OUT_DB")
work = required("ROUTE_WORK")
lefs = [required("TECH_LEF"), required("SC_LEF")] + os.environ.get("ADDITIONAL_LEFS", "").split()
libraries = required("LIB_FILES").split()
# flow/fastroute.tcl takes the layer range from the environment
required("MIN_ROUTING_LAYER")
required("MAX_ROUTING_LAYER")
flow_dir = os.environ.get("FLOW_DIR") or os.path.dirname(os.path.abspath(__file__))
for path in [in_path, nets_path, os.path.join(flow_dir, "fastroute.tcl")] + lefs + libraries:
    if not os.path.isfile(path):
        fail(f"{path} not found")
os.makedirs(work, exist_ok=True)
threads = openroad.thread_count()

with open(nets_path) as handle:
    touched = sorted({line.strip() for line in handle if line.strip() and not line.startswith("#")})
if not touched:
    # Nothing was touched: the result is the input
    shutil.copyfile(in_path, out_path)
    open(os.path.join(work, "released_nets.txt"), "w").close()
    report(f"{nets_path} names no net, {in_path} copied to {out_path}")
    sys.exit(0)
touched_set = set(touched)

# Read the input database and take the held wiring's fingerprints
target_db = odb.dbDatabase.create()
odb.read_db(target_db, in_path)
if target_db.getChip() is None:
    fail(f"{in_path} holds no design")
target = target_db.getChip().getBlock()
missing = [name for name in touched if target.findNet(name) is None]
if missing:
    fail(f"{len(missing)} nets of {nets_path} are not in {in_path}: {' '.join(missing[:10])}")
for name in touched:
    net = target.findNet(name)
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        fail(f"touched net {name} is a special or supply net")
    if net.getWire() is not None:
        fail(f"touched net {name} still has wiring in {in_path}")

# Route again the held nets whose wiring on the lowest layers crosses a cell
# that only touched nets reach, that is a new cell. Held wires over a new
# cell's pins block their access, and the router left shorts on M2 there that
# no iteration removed.
# This runs only when ROUTE_RELEASE_CROSSING is 1, because it routes nets
# that the ECO did not touch, and an existing cell whose signal nets are all
# listed counts as new too (12 register-block flops on the trial input).
released = []
if os.environ.get("ROUTE_RELEASE_CROSSING") == "1":
    LOW_LAYERS = ("M1", "M2")
    new_cells = []
    for inst in target.getInsts():
        signals = [iterm for iterm in inst.getITerms() if iterm.getNet() is not None
                   and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        if signals and all(iterm.getNet().getName() in touched_set for iterm in signals):
            box = inst.getBBox()
            new_cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for net in target.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getName() in touched_set:
            continue
        crossing = False
        for owner, coordinates in wire_shapes(wire):
            if isinstance(owner, odb.dbTechLayer):
                if owner.getName() not in LOW_LAYERS:
                    continue
                x0, y0, x1, y1 = coordinates
            else:
                if owner.getBottomLayer().getName() not in LOW_LAYERS:
                    continue
                x0, y0 = x1, y1 = coordinates
            if any(x0 <= bx1 and x1 >= bx0 and y0 <= by1 and y1 >= by0 for bx0, by0, bx1, by1 in new_cells):
                crossing = True
                break
        if crossing:
            released.append(net.getName())
            odb.dbWire.destroy(wire)
    touched = sorted(touched_set.union(released))
    touched_set = set(touched)
    report(f"{len(new_cells)} new cells, {len(released)} held nets crossing them on {' and '.join(LOW_LAYERS)} routed again: {' '.join(released[:20])}")
with open(os.path.join(work, "released_nets.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in released))

held_before = fingerprints(target, touched_set)
report(f"read {in_path}: {len(target.getNets())} nets, {len(touched)} touched, {len(held_before)} held")
step_done("read input")

# Write the DEF of the input
def_path = os.path.join(work, "route_in.def")
odb.write_def(target, def_path)
step_done(f"write {def_path}")

# Read the scratch design from the DEF
# Only a scratch design read from the DEF has been tried with special held
# nets, not one read from the database.
tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::route_result") != "0":
        fail(f"{command.split()[0]} failed: {design.evalTclString('set ::route_result')}")
    return design.evalTclString("set ::route_result")


# The first Tcl command sets the thread count back to one, so it is set again.
tcl("set ::route_result {}")
tcl(f"set_thread_count {threads}")
if os.environ.get("PLATFORM_TCL"):
    tcl(f"source {{{os.environ['PLATFORM_TCL']}}}")
for lef in lefs:
    tcl(f"read_lef {{{lef}}}")
# Liberty tells the global router which clock nets end at registers (leaf
# nets take the signal layers).
for library in libraries:
    tcl(f"read_liberty {{{library}}}")
tcl(f"read_def {{{def_path}}}")
scratch = design.getBlock()
step_done("read scratch design")

# Make every held net special, its wire shapes special wires
held = 0
boxes = 0
held_open = []
changed = []
for net in scratch.getNets():
    name = net.getName()
    if net.isSpecial() or name in touched_set:
        continue
    wire = net.getWire()
    if wire is None:
        # A held net without wiring stays open, and being special keeps the
        # routers off it.
        net.setSpecial()
        held_open.append(name)
        continue
    shapes = wire_shapes(wire)
    if hash(tuple(sorted((owner.getName(),) + coordinates for owner, coordinates in shapes))) != held_before.get(name, (None,))[0]:
        changed.append(name)
    # The detailed router extends a special wire of shape type NONE by half
    # its width at both ends, which moved the held wires' corners and let it
    # break corner spacing to them. Any other type is read as the exact box.
    swire = odb.dbSWire.create(net, "ROUTED")
    for owner, coordinates in shapes:
        odb.dbSBox.create(swire, owner, *coordinates, "STRIPE")
    boxes += len(shapes)
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
if changed:
    fail(f"the DEF of {len(changed)} held nets differs from {in_path}: {' '.join(changed[:10])}")
report(f"{held} nets made special with {boxes} shapes, {len(held_open)} held nets without wiring")
if held_open:
    report(f"held open: {' '.join(held_open[:20])}")
step_done("hold wiring")

# Global route the touched nets
tcl(f"source {{{os.path.join(flow_dir, 'fastroute.tcl')}}}")
access_args = ""
for variable, flag in (("dbProcessNode", "-db_process_node"), ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if os.environ.get(variable):
        access_args += f" {flag} {os.environ[variable]}"
tcl(f"pin_access{access_args}")
step_done("pin access")
global_args = os.environ.get("GLOBAL_ROUTE_ARGS") or "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"
tcl(f"global_route -congestion_report_file {{{os.path.join(work, 'congestion.rpt')}}} {global_args}")
tcl(f"write_guides {{{os.path.join(work, 'route.guide')}}}")
step_done("global route")

# Detailed route as the routing stage does
if os.environ.get("DETAILED_ROUTE_ARGS"):
    detail_args = os.environ["DETAILED_ROUTE_ARGS"]
else:
    detail_args = ""
    for variable, flag in (("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"), ("OR_K", "-or_k"),
                           ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                           ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
        if os.environ.get(variable):
            detail_args += f" {flag} {os.environ[variable]}"
    if os.environ.get("DISABLE_VIA_GEN") == "1":
        detail_args += " -disable_via_gen"
    detail_args += f" -droute_end_iter {os.environ.get('DETAILED_ROUTE_END_ITERATION') or 64}"
    detail_args += " -verbose 1 -drc_report_iter_step 5"
# The supply vias that a PDN via repair would take out are not carried into
# the result, so that repair is left out.
if os.environ.get("REPAIR_PDN_VIA_LAYER"):
    report("REPAIR_PDN_VIA_LAYER is ignored: supply wiring is held")
drc_path = os.path.join(work, "route_drc.rpt")
if os.path.exists(drc_path):
    os.remove(drc_path)
tcl(f"detailed_route -output_drc {{{drc_path}}} -output_maze {{{os.path.join(work, 'maze.log')}}} {detail_args}")
step_done("detailed route")

# Count what the router left
problems = []
if not os.path.isfile(drc_path):
    fail(f"detailed route wrote no {drc_path}")
violations = 0
blocking = set()
with open(drc_path) as handle:
    for line in handle:
        if line.startswith("violation type"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            names = [source.split(":", 1)[1] for source in line.split()[1:] if source.startswith("net:")]
            blocking.update(name for name in names if name not in touched_set)
report(f"{violations} detailed-route violations left ({drc_path})")
if violations:
    problems.append(f"{violations} detailed-route violations")
if blocking:
    # The router cannot move a held net, so a violation against one stays
    # until that net is added to the touched list.
    report(f"held nets in the violations left: {' '.join(sorted(blocking))}")
antennas = tcl(f"check_antennas -report_file {{{os.path.join(work, 'antennas.rpt')}}}")
report(f"check_antennas: {antennas or 0} nets with violations")
if antennas not in ("", "0"):
    problems.append(f"antenna violations on {antennas} nets, which need diodes that this splice does not place")
if tcl("design_is_routed") != "1":
    problems.append("the router reports unrouted nets")
step_done("checks on the scratch design")

# Copy the touched nets' wiring into the input database
created = 0
copied = 0
mismatched = []
for name in touched:
    source_net = scratch.findNet(name)
    if source_net.getWire() is None:
        continue
    target_net = target.findNet(name)
    created += copy_wire(source_net.getWire(), target_net, target)
    target_net.setWireType(source_net.getWireType())
    if shape_keys(target_net.getWire()) != shape_keys(source_net.getWire()):
        mismatched.append(name)
    copied += 1
report(f"wiring of {copied} nets copied, {created} vias added to the block")
if mismatched:
    problems.append(f"{len(mismatched)} copied wires differ from the router's: {' '.join(mismatched[:10])}")
opened = open_nets(target, touched)
report(f"{len(touched) - len(opened)} of {len(touched)} touched nets connected")
if opened:
    problems.append(f"{len(opened)} touched nets left open: {' '.join(opened[:10])}")
step_done("copy wiring")

if problems:
    rejected = os.path.join(work, "route_rejected.odb")
    odb.write_db(target_db, rejected)
    fail("; ".join(problems) + f" (result kept as {rejected})")

# Write the result and compare its held wiring with the input's
odb.write_db(target_db, out_path)
result_db = odb.dbDatabase.create()
odb.read_db(result_db, out_path)
held_after = fingerprints(result_db.getChip().getBlock(), touched_set)
differs = sorted(name for name in set(held_before) | set(held_after) if held_before.get(name) != held_after.get(name))
if differs:
    rejected = os.path.join(work, "route_rejected.odb")
    os.replace(out_path, rejected)
    fail(f"wiring of {len(differs)} held nets differs from the input: {' '.join(differs[:10])} (result moved to {rejected})")
report(f"held wiring of {len(held_after)} nets matches {in_path}")
step_done(f"write {out_path}")
report(f"done in {time.time() - started:.1f} s")
