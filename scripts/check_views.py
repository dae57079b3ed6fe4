#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import pathlib
import re
import sys

DESIGN = "gemv_slice"
CORNERS = {"slow": ("SS", 0.63), "typical": ("TT", 0.70), "fast": ("FF", 0.77)}
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
# Inputs without a setup arc: the clocks and the AHB-Lite HTRANS bit that the
# slave does not read, and in func scan_en, which is held at 0 there
UNTIMED_INPUTS = {"core_clk", "fabric_clk", "ahb_htrans[0]"}
UNTIMED_IN_MODE = {"func": {"scan_en"}, "shift": set()}
# Inputs that must have setup and hold arcs in a mode
TIMED_IN_MODE = {"func": set(), "shift": {"scan_en"}}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Edge and layers of each port group, as flow/pins.tcl places them
EDGES = [
    (re.compile(r"act_|pt_in\["), "north", {"M5"}),
    (re.compile(r"pt_out\[|ahb_|core_clk$|fabric_clk$|core_rst_n$|fabric_rst_n$|scan_"), "south", {"M5"}),
    (re.compile(r"code_"), "west", {"M4", "M6"}),
    (re.compile(r"res_"), "east", {"M4"}),
]

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class ViewError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    return path.read_text()


def origin(path, text, prefix, suffix=""):
    """The database and commit that a view's header names."""
    found = {}
    for line in text.splitlines()[:6]:
        match = re.match(re.escape(prefix) + r" (Database|Commit): (.+?)" + re.escape(suffix) + r"\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    if set(found) != {"Database", "Commit"}:
        raise ViewError(f"{path}: the header does not name the database and the commit")
    return found["Database"], found["Commit"]


def bus_ports(label, bits):
    """Ports as {name: (direction, width)} from {bit name: direction}."""
    ports = {}
    for name, direction in bits.items():
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": set(), "indices": set()})
        entry["direction"].add(direction)
        if index is not None:
            entry["indices"].add(index)
    result = {}
    for base, entry in ports.items():
        if len(entry["direction"]) != 1:
            raise ViewError(f"{label} port {base} has bits of several directions")
        indices = entry["indices"]
        if indices and indices != set(range(len(indices))):
            raise ViewError(f"{label} bus {base} has gaps in its bits")
        result[base] = (entry["direction"].pop(), len(indices) if indices else 0)
    return result


def read_lef(path):
    text = read(path)
    macro = None
    pins = {}
    obstructions = {}
    size = None
    stack = []
    pin = None
    layer = None
    ended = False
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = stack[-1] if stack else "library"

        def fail():
            raise ViewError(f"{path}:{number}: unparsed line in {where}: {raw.strip()}")

        if ended:
            fail()
        if words[0] == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    ended = True
                    continue
                fail()
            closing = stack.pop()
            if closing in ("PORT", "OBS"):
                layer = None
            continue
        if where == "library":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if words[0] == "UNITS":
                stack.append("UNITS")
                continue
            if words[0] == "MACRO" and len(words) == 2:
                if macro is not None:
                    fail()
                macro = words[1]
                stack.append("MACRO")
                continue
        elif where == "UNITS":
            if words[:2] == ["DATABASE", "MICRONS"]:
                continue
        elif where == "MACRO":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                stack.append("PIN")
                continue
            if words == ["OBS"]:
                stack.append("OBS")
                continue
        elif where == "PIN":
            if words[0] == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
                continue
            if words[0] == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                continue
            if words == ["PORT"]:
                stack.append("PORT")
                continue
        elif where in ("PORT", "OBS"):
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if words[0] == "RECT" and len(words) == 5 and layer:
                box = tuple(float(value) for value in words[1:])
                if where == "PORT":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
                continue
        fail()
    if not ended or stack:
        raise ViewError(f"{path}: ends before END LIBRARY")
    if macro != DESIGN:
        raise ViewError(f"{path}: macro {macro}, not {DESIGN}")
    if size is None:
        raise ViewError(f"{path}: the macro has no SIZE")
    return {"size": size, "pins": pins, "obstructions": obstructions}


def read_def_die(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    units = None
    with path.open() as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return (x1 - x0, y1 - y0)
            if line.startswith(("COMPONENTS", "PINS")):
                break
    raise ViewError(f"{path}: no DIEAREA before the components")


def read_netlist(path):
    text = read(path)
    header = re.search(r"^module\s+" + DESIGN + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise ViewError(f"{path}: no module {DESIGN}")
    if not re.search(r"^endmodule\s*$", text[header.end():], re.M):
        raise ViewError(f"{path}: module {DESIGN} has no endmodule")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for number, raw in enumerate(text[header.end():].splitlines()[1:], text[:header.end()].count("\n") + 2):
        line = raw.strip()
        if not line:
            if ports:
                break
            continue
        match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if not match:
            raise ViewError(f"{path}:{number}: unparsed port declaration: {line}")
        direction, left, right, name = match.groups()
        width = abs(int(left) - int(right)) + 1 if left is not None else 0
        if left is not None and min(int(left), int(right)) != 0:
            raise ViewError(f"{path}:{number}: bus {name} does not start at bit 0")
        ports[name] = (direction, width)
    if sorted(listed) != sorted(ports):
        raise ViewError(f"{path}: the port list and the declarations differ")
    return ports


class Liberty:
    """Groups and attributes of a Liberty file, as nested lists."""

    TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|(\n)|([(){}:;,])|([^\s(){}:;,"]+))', re.S)

    def __init__(self, path):
        self.path = path
        text = read(path)
        self.tokens = []
        position = 0
        line = 1
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise ViewError(f"{path}:{line}: unparsed text")
            position = match.end()
            comment, string, continued, newline, mark, word = match.groups()
            start = line + text.count("\n", match.start(), match.start(match.lastindex))
            line += match.group(0).count("\n")
            if comment or continued:
                continue
            line_of_token = start
            if newline:
                self.tokens.append(("newline", "\n", line_of_token))
            elif string:
                self.tokens.append(("word", string[1:-1], line_of_token))
            elif mark:
                self.tokens.append(("mark", mark, line_of_token))
            elif word:
                self.tokens.append(("word", word, line_of_token))
        self.position = 0
        self.skip_lines()
        self.root = self.statement()
        self.skip_lines()
        if self.position != len(self.tokens) or self.root[0] != "group" or self.root[1] != "library":
            raise self.error("the file is not one library group")

    def error(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        return ViewError(f"{self.path}:{line}: {text}")

    def skip_lines(self):
        while self.position < len(self.tokens) and self.tokens[self.position][0] == "newline":
            self.position += 1

    def take(self, kind=None, value=None):
        if self.position >= len(self.tokens):
            raise self.error("unexpected end of file")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise self.error(f"unparsed statement at '{token[1].strip()}'")
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def statement(self):
        name = self.take("word")
        if self.peek() == ":":
            self.take()
            values = []
            while self.peek() not in (";", "\n", "}", None):
                values.append(self.take())
            if self.peek() in (";", "\n"):
                self.take()
            if not values:
                raise self.error(f"attribute {name} has no value")
            return ("attribute", name, " ".join(values))
        self.take("mark", "(")
        arguments = []
        while self.peek() != ")":
            value = self.take()
            if value not in (",", "\n"):
                arguments.append(value)
        self.take()
        if self.peek() == "{":
            self.take()
            body = []
            self.skip_lines()
            while self.peek() != "}":
                body.append(self.statement())
                self.skip_lines()
            self.take()
            return ("group", name, arguments, body)
        if self.peek() in (";", "\n"):
            self.take()
        return ("complex", name, arguments)


def groups(node, name):
    return [child for child in node[3] if child[0] == "group" and child[1] == name]


def attribute(node, name):
    for child in node[3]:
        if child[0] == "attribute" and child[1] == name:
            return child[2]
    return None


def table_values(path, group):
    for child in group[3]:
        if child[0] == "complex" and child[1] == "values":
            return [float(value) for argument in child[2] for value in argument.split(",") if value.strip()]
    raise ViewError(f"{path}: table {group[1]} has no values")


def read_liberty(path):
    library = Liberty(path).root
    cells = groups(library, "cell")
    if [cell[2] for cell in cells] != [[DESIGN]]:
        raise ViewError(f"{path}: the library holds {len(cells)} cells, not {DESIGN} alone")
    cell = cells[0]
    widths = {}
    for kind in groups(library, "type"):
        widths[kind[2][0]] = int(attribute(kind, "bit_width"))
    ports = {}
    supplies = {}
    clocks = {}
    arcs = {}

    def add_pin(pin, direction=None):
        name = pin[2][0]
        pin_direction = attribute(pin, "direction") or direction
        if pin_direction is None:
            raise ViewError(f"{path}: pin {name} has no direction")
        arcs[name] = {attribute(timing, "timing_type") for timing in groups(pin, "timing")}
        return name, pin_direction

    for node in cell[3]:
        if node[0] != "group":
            continue
        if node[1] == "pin":
            name, direction = add_pin(node)
            ports[name] = (direction, 0)
            if attribute(node, "clock") == "true":
                for timing in groups(node, "timing"):
                    tables = [table_values(path, group) for group in timing[3] if group[0] == "group"]
                    clocks.setdefault(name, {})[attribute(timing, "timing_type")] = max(max(table) for table in tables)
        elif node[1] == "pg_pin":
            supplies[node[2][0]] = attribute(node, "pg_type")
        elif node[1] == "bus":
            name = node[2][0]
            kind = attribute(node, "bus_type")
            if kind not in widths:
                raise ViewError(f"{path}: bus {name} has an undeclared type {kind}")
            bits = [add_pin(pin, attribute(node, "direction")) for pin in groups(node, "pin")]
            if len(bits) != widths[kind] or {direction for _, direction in bits} != {attribute(node, "direction")}:
                raise ViewError(f"{path}: bus {name} has {len(bits)} bits of {widths[kind]}, or mixed directions")
            ports[name] = (attribute(node, "direction"), widths[kind])
        elif node[1] not in ("leakage_power", "internal_power"):
            raise ViewError(f"{path}: unparsed group {node[1]} in cell {DESIGN}")
    nominal = {name: attribute(library, name) for name in ("nom_voltage", "nom_temperature")}
    return {"ports": ports, "supplies": supplies, "clocks": clocks, "arcs": arcs, "nominal": nominal}


def check_lef(lef, die, netlist):
    problems = []
    width, height = lef["size"]
    if abs(width - die[0]) > 0.0005 or abs(height - die[1]) > 0.0005:
        problems.append(f"LEF size {width} x {height} differs from the die {die[0]} x {die[1]}")
    bits = {}
    for name, pin in lef["pins"].items():
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                problems.append(f"LEF supply {name} has USE {pin['use']}")
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                problems.append(f"LEF supply {name} lies on {sorted(layers)}, not {SUPPLY_LAYER} alone")
            continue
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            problems.append(f"LEF pin {name} has USE {pin['use']}")
        if not pin["shapes"]:
            problems.append(f"LEF pin {name} has no shape")
        bits[name] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"], pin["direction"])
        expected = next(((edge, layers) for pattern, edge, layers in EDGES if pattern.match(name)), None)
        if expected is None:
            problems.append(f"LEF pin {name} belongs to no interface")
            continue
        edge, layers = expected
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            touches = {"west": abs(x0) < 1e-6, "east": abs(x1 - width) < 1e-6,
                       "south": abs(y0) < 1e-6, "north": abs(y1 - height) < 1e-6}
            if not touches[edge] or layer not in layers:
                problems.append(f"LEF pin {name} is on {layer} at ({x0}, {y0}), not on the {edge} edge on {'/'.join(sorted(layers))}")
    missing = sorted(set(SUPPLIES) - set(lef["pins"]))
    if missing:
        problems.append(f"LEF has no supply pin {', '.join(missing)}")
    obstructed = sorted(lef["obstructions"])
    if obstructed != sorted(ROUTING_LAYERS):
        problems.append(f"LEF obstructs {obstructed}, not the routing layers {ROUTING_LAYERS}")
    problems += compare_ports("LEF", bus_ports("LEF", bits), netlist)
    return problems


def compare_ports(label, ports, netlist):
    problems = []
    for name in sorted(set(ports) | set(netlist)):
        if name not in ports:
            problems.append(f"{label} has no port {name}")
        elif name not in netlist:
            problems.append(f"{label} has port {name}, which the netlist does not")
        elif ports[name] != netlist[name]:
            problems.append(f"{label} port {name} is {ports[name][0]} [{ports[name][1]}], "
                            f"the netlist's {netlist[name][0]} [{netlist[name][1]}]")
    return problems


def check_liberty(corner, mode, liberty, netlist):
    label = f"{corner} {mode} Liberty"
    problems = compare_ports(label, liberty["ports"], netlist)
    if liberty["supplies"] != {"VDD": "primary_power", "VSS": "primary_ground"}:
        problems.append(f"{label} supplies are {liberty['supplies']}")
    volts = float(liberty["nominal"]["nom_voltage"] or "nan")
    if abs(volts - CORNERS[corner][1]) > 1e-6:
        problems.append(f"{label} is at {volts} V, not {CORNERS[corner][1]} V")

    # In shift, only the scan ports must have arcs: the functional ports are checked in func
    for name, (direction, _) in netlist.items():
        if mode == "shift" and not name.startswith("scan_"):
            continue
        bits = [bit for bit in liberty["arcs"] if bit == name or bit.startswith(name + "[")]
        for bit in bits:
            kinds = liberty["arcs"][bit]
            if direction == "output" and "rising_edge" not in kinds:
                problems.append(f"{label} output {bit} has no clock-to-output arc")
            if direction == "input" and bit not in UNTIMED_INPUTS | UNTIMED_IN_MODE[mode] \
                    and not kinds & {"setup_rising", "recovery_rising"}:
                problems.append(f"{label} input {bit} has no setup arc")
    for name in sorted(TIMED_IN_MODE[mode]):
        if not {"setup_rising", "hold_rising"} <= liberty["arcs"].get(name, set()):
            problems.append(f"{label} input {name} lacks a setup or a hold arc")
    for clock in ("core_clk", "fabric_clk"):
        if "max_clock_tree_path" not in liberty["clocks"].get(clock, {}):
            problems.append(f"{label} clock {clock} has no insertion delay")
    return problems


def check_sdc(path, netlist):
    text = read(path)
    problems = []
    bits = set()
    for name, (_, width) in netlist.items():
        bits.update([f"{name}[{index}]" for index in range(width)] if width else [name])
    for braced, bare in re.findall(r"get_ports (?:\{([^}]*)\}|([^\s\[\]]+(?:\[[^\]\s]*\])?))", text):
        for word in (braced or bare).split():
            regex = re.compile(re.escape(word).replace(r"\*", ".*") + "$")
            if not any(regex.match(bit) for bit in bits):
                problems.append(f"{path.name}: get_ports {word} matches no port")
    for number, line in enumerate(text.splitlines(), 1):
        if re.search(r"at_mean_arrival|\{\*\}\$|set_driving_cell|set_timing_derate", line):
            problems.append(f"{path.name}:{number}: left from the block's own constraints: {line.strip()}")
        if line.startswith(("set_input_delay", "set_output_delay")) and not re.match(
                r"set_(input|output)_delay -clock \w+ -(max|min) " + NUMBER + r" \S", line):
            problems.append(f"{path.name}:{number}: unparsed port delay: {line.strip()}")
    return problems


def check_spef(path, netlist):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    problems = []
    names = {}
    ports = {}
    design = None
    section = None
    with path.open() as source:
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words or line.startswith("//"):
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports[names.get(words[0], words[0])] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
            elif section in ("*NAME_MAP", "*PORTS"):
                raise ViewError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
        else:
            raise ViewError(f"{path}: no net before the end of the file")
    if design != DESIGN:
        problems.append(f"{path.name}: design {design}, not {DESIGN}")
    ports = {name.replace("\\", ""): direction for name, direction in ports.items()}
    problems += compare_ports(path.name, bus_ports(path.name, ports), netlist)
    return problems


def check_gds(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    data = path.read_bytes()
    name = DESIGN.encode()
    record = (len(name) + 4 + len(name) % 2).to_bytes(2, "big") + b"\x06\x06" + name
    if not data.startswith(b"\x00\x06\x00\x02") or record not in data:
        return [f"{path.name}: not a GDS with a cell {DESIGN}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of make handoff")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="DEF of the signed-off database")
    args = parser.parse_args()
    views = args.views
    problems = []
    origins = {}

    try:
        print(f"check_views: reading {views}")

        # Netlist ports
        netlist_path = views / f"{DESIGN}.v"
        netlist = read_netlist(netlist_path)
        origins[netlist_path.name] = origin(netlist_path, read(netlist_path), "//")
        print(f"check_views: netlist has {len(netlist)} ports")

        # Abstract against the die
        lef_path = views / f"{DESIGN}.lef"
        lef = read_lef(lef_path)
        origins[lef_path.name] = origin(lef_path, read(lef_path), "#")
        die = read_def_die(args.def_path)
        problems += check_lef(lef, die, netlist)
        print(f"check_views: LEF {lef['size'][0]} x {lef['size'][1]} um, {len(lef['pins'])} pins, die {die[0]} x {die[1]} um")

        # Timing models
        for mode in MODES:
            insertion = {}
            for corner in CORNERS:
                path = views / f"{DESIGN}_{'' if mode == 'func' else mode + '_'}{corner}.lib"
                liberty = read_liberty(path)
                origins[path.name] = origin(path, read(path), "/*", " */")
                problems += check_liberty(corner, mode, liberty, netlist)
                insertion[corner] = liberty["clocks"].get("core_clk", {}).get("max_clock_tree_path", 0.0)
                print(f"check_views: {path.name} has {len(liberty['ports'])} ports, core_clk insertion up to {insertion[corner]:.1f} ps")
            if not insertion["fast"] < insertion["typical"] < insertion["slow"]:
                problems.append(f"{mode} core_clk insertion does not rise from fast to slow: {insertion}")

        # Budgets and parasitics
        for corner in CORNERS:
            for mode in MODES:
                path = views / f"{DESIGN}_{mode}_{corner}.sdc"
                problems += check_sdc(path, netlist)
                origins[path.name] = origin(path, read(path), "#")
            path = views / f"{DESIGN}_{corner}.spef"
            problems += check_spef(path, netlist)
            with path.open() as source:
                origins[path.name] = origin(path, "".join(source.readline() for _ in range(6)), "//")
        print("check_views: SDC and SPEF read at every corner")

        problems += check_gds(views / f"{DESIGN}.gds")
    except ViewError as error:
        problems.append(str(error))

    # Database and commit of every view
    if origins:
        values = list(origins.values())
        database, commit = max(set(values), key=values.count)
        for name, value in sorted(origins.items()):
            if value != (database, commit):
                problems.append(f"{name} comes from {value[0]} at {value[1]}, the other views from {database} at {commit}")
        print(f"check_views: {values.count((database, commit))} of {len(values)} views from {database} at commit {commit}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"check_views: {len(problems)} problems")
        return 1
    print("check_views: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
