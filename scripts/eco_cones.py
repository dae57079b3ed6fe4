#!/usr/bin/env python3
"""Register cones for a functional ECO."""

import argparse
import functools
import glob
import gzip
import hashlib
import json
import os
import re
import sys
from collections import Counter

LIBRARY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
MEMORY_NAMES = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"]
TIES = {"TIELO": 0, "TIEHI": 1}
SUPPORT_LIMIT = 400
EXHAUSTIVE_LIMIT = 20
# Probabilities of a one, in eighths
BIASES = [1, 2, 4, 6, 7]
BIASED_VECTORS = 4096

TOKEN = re.compile(
    r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([\[\]():;,.{}])",
    re.S,
)


def fail(message):
    print(f"eco_cones: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def report(message):
    print(f"eco_cones: {message}", flush=True)


def tie_value(master):
    for prefix, value in TIES.items():
        if master.startswith(prefix):
            return value
    return None


# Liberty


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.sequential = False


def read_liberty(paths):
    """Pin directions, output functions and bus widths of every cell."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|type|ff|latch|statetable|clock_gating_integrated_cell)\s*\(\s*\"?([^)\"]*?)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|clock|bus_type|bit_from|bit_to|clock_gating_integrated_cell)\s*:\s*\"?([^;\"]*)\"?\s*;")
    for path in paths:
        types = {}
        depth = 0
        cell = None
        cell_depth = pin_depth = type_depth = None
        pin = type_name = None
        with open_text(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth
                    elif kind == "type":
                        type_name = name
                        types[name] = {}
                        type_depth = depth
                    elif kind in ("pin", "bus") and cell is not None and depth == cell_depth + 1:
                        pin = name
                        pin_depth = depth
                    elif kind in ("ff", "latch", "statetable", "clock_gating_integrated_cell") and cell is not None:
                        cell.sequential = True
                match = attribute.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if type_name is not None and depth == type_depth + 1 and key in ("bit_from", "bit_to"):
                        types[type_name][key] = int(value)
                    elif pin is not None and depth == pin_depth + 1:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                        elif key == "bus_type":
                            bounds = types.get(value)
                            if not bounds:
                                fail(f"{path}: bus {cell.name}/{pin} has an unknown type {value}")
                            cell.buses[pin] = (bounds["bit_from"], bounds["bit_to"])
                    elif key == "clock_gating_integrated_cell" and cell is not None:
                        cell.sequential = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if type_name is not None and depth <= type_depth:
                    type_name = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """Python expression over bit vectors for a Liberty function."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & MASK)"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result} & MASK)"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return expression


# Netlist


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.vectors = {}
        self.read(path, cells)

    def read(self, path, cells):
        report(f"reading {path}")
        with open(path) as handle:
            text = handle.read()
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, constant, word, number, mark = match.groups()
            if escaped:
                tokens.append(("id", escaped[1:]))
            elif constant:
                tokens.append(("const", constant))
            elif word:
                tokens.append(("id", word))
            elif number:
                tokens.append(("num", number))
            elif mark:
                tokens.append(("mark", mark))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value = self.take()
            if kind == "id" and value == "module":
                modules += 1
                self.module(cells)
        del self.tokens
        if modules != 1:
            fail(f"{path}: expected one flat module, found {modules}")

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, mark):
        token = self.take()
        if token != ("mark", mark):
            fail(f"{self.path}: expected '{mark}', found {token[1]!r}")

    def range(self):
        if self.peek() != ("mark", "["):
            return None
        self.take()
        high = int(self.take()[1])
        self.expect(":")
        low = int(self.take()[1])
        self.expect("]")
        return (high, low)

    def skip_statement(self):
        while self.take() != ("mark", ";"):
            pass

    def module(self, cells):
        self.skip_statement()
        while True:
            kind, value = self.take()
            if kind == "id" and value == "endmodule":
                return
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                bounds = self.range()
                while True:
                    name = self.take()[1]
                    if bounds:
                        self.vectors[name] = bounds
                    if value != "wire":
                        for bit in self.bits_of(name, bounds):
                            self.ports[bit] = value
                            if value == "input":
                                self.drivers[bit] = ("port", bit)
                            else:
                                self.loads.setdefault(bit, []).append(("port", bit))
                    token = self.take()
                    if token == ("mark", ";"):
                        break
            elif kind == "id" and value == "assign":
                fail(f"{self.path}: assign statements are not handled")
            elif kind == "id":
                self.instance(value, cells)
            else:
                fail(f"{self.path}: unexpected {value!r}")

    def bits_of(self, name, bounds):
        if not bounds:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Bits of a connection, most significant first."""
        kind, value = self.take()
        if (kind, value) == ("mark", "{"):
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == ("mark", "}"):
                    return bits
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"const:{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if kind != "id":
            fail(f"{self.path}: unexpected {value!r} in a connection")
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take()[1])
            if self.peek() == ("mark", ":"):
                self.take()
                low = int(self.take()[1])
                self.expect("]")
                return self.bits_of(value, (high, low))
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.bits_of(value, self.vectors.get(value))

    def instance(self, master, cells):
        name = self.take()[1]
        cell = cells.get(master)
        if cell is None:
            fail(f"{self.path}: no Liberty cell {master} (instance {name})")
        pins = {}
        self.expect("(")
        while self.peek() != ("mark", ")"):
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            bits = [] if self.peek() == ("mark", ")") else self.expression()
            self.expect(")")
            if self.peek() == ("mark", ","):
                self.take()
            if pin in cell.buses:
                high, low = cell.buses[pin]
                indices = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                for index, bit in zip(indices[len(indices) - len(bits):], bits):
                    pins[f"{pin}[{index}]"] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                fail(f"{self.path}: {name}/{pin} takes {len(bits)} bits")
        self.take()
        self.expect(";")
        self.instances[name] = (master, pins)
        for pin, bit in pins.items():
            direction = cell.directions.get(pin.split("[")[0])
            if direction == "output":
                if bit in self.drivers:
                    fail(f"{self.path}: net {bit} has two drivers")
                self.drivers[bit] = ("pin", name, pin)
            else:
                self.loads.setdefault(bit, []).append(("pin", name, pin))


# Cones and simulation


class Design:
    def __init__(self, netlist, cells, width, seed):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.compiled = {}
        self.signatures = {}
        self.registers = {
            name: master for name, (master, pins) in netlist.instances.items() if cells[master].sequential
        }

    def boundary(self, bit):
        """Boundary reference of a net, or None where a gate drives it."""
        if bit.startswith("const:"):
            return {"kind": "constant", "value": int(bit[6:])}
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            return {"kind": "undriven"}
        if driver[0] == "port":
            return {"kind": "port", "port": driver[1]}
        name, pin = driver[1], driver[2]
        master = self.netlist.instances[name][0]
        if tie_value(master) is not None:
            return {"kind": "constant", "value": tie_value(master)}
        cell = self.cells[master]
        if cell.sequential:
            return {"kind": "register", "instance": name, "pin": pin}
        if cell.buses or pin.split("[")[0] not in cell.functions:
            return {"kind": "macro", "instance": name, "pin": pin}
        return None

    def random_value(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        while len(digest) * 8 < self.mask.bit_length():
            digest += hashlib.sha256(digest).digest()
        return int.from_bytes(digest, "big") & self.mask

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            code = compile_function(self.cells[master].functions[pin])
            self.compiled[key] = eval(f"lambda v, MASK: {code}")
        return self.compiled[key]

    def key(self, reference):
        kind = reference["kind"]
        if kind == "port":
            return f"port:{reference['port']}"
        if kind in ("register", "macro"):
            return f"{kind}:{reference['instance']}/{reference['pin']}"
        return None

    def fixed_value(self, reference, mask):
        if reference["kind"] == "constant" and reference["value"]:
            return mask
        return 0

    def value(self, bit):
        """Value of a net on the random vectors."""
        def source(reference):
            key = self.key(reference)
            return self.random_value(key) if key else self.fixed_value(reference, self.mask)
        return self.evaluate(bit, self.values, source, self.mask)

    def evaluate(self, bit, values, source, mask):
        """Simulated value of a net, by depth-first evaluation."""
        if bit in values:
            return values[bit]
        stack = [bit]
        active = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            reference = self.boundary(current)
            if reference is not None:
                values[current] = source(reference)
                stack.pop()
                continue
            _, name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            directions = self.cells[master].directions
            inputs = {other: net for other, net in pins.items() if directions.get(other) == "input"}
            waiting = [net for net in inputs.values() if net not in values]
            if waiting:
                if current in active:
                    fail(f"{self.netlist.path}: combinational loop through {name}")
                active.add(current)
                stack.extend(waiting)
                continue
            arguments = {other: values[net] for other, net in inputs.items()}
            values[current] = self.function(master, pin)(arguments, mask)
            active.discard(current)
            stack.pop()
        return values[bit]

    def signature(self, bit):
        """Structural hash of a net's cone, buffers passed through."""
        if bit in self.signatures:
            return self.signatures[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            reference = self.boundary(current)
            if reference is not None:
                self.signatures[current] = hash(self.key(reference) or json.dumps(reference, sort_keys=True))
                stack.pop()
                continue
            _, name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            directions = self.cells[master].directions
            inputs = sorted((other, net) for other, net in pins.items() if directions.get(other) == "input")
            waiting = [net for _, net in inputs if net not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            if self.cells[master].functions.get(pin) == "A" and len(inputs) == 1:
                self.signatures[current] = self.signatures[inputs[0][1]]
            else:
                self.signatures[current] = hash((master.split("_")[0].rstrip("0123456789").rstrip("x"), pin) + tuple((other, self.signatures[net]) for other, net in inputs))
            stack.pop()
        return self.signatures[bit]

    def support(self, bit, limit):
        """Boundary keys of a net's cone, or None past the limit."""
        keys = set()
        nets = [bit]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            reference = self.boundary(current)
            if reference is not None:
                key = self.key(reference)
                if key:
                    keys.add(key)
                    if len(keys) > limit:
                        return None
                continue
            master, pins = self.netlist.instances[self.netlist.drivers[current][1]]
            nets.extend(net for pin, net in pins.items() if self.cells[master].directions.get(pin) == "input")
        return keys

    def cone(self, bit):
        """Gates that drive a net back to the boundary, and the boundary nets."""
        gates = []
        seen_gates = set()
        boundary = {}
        nets = [bit]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            reference = self.boundary(current)
            if reference is not None:
                boundary[current] = reference
                continue
            name = self.netlist.drivers[current][1]
            if name in seen_gates:
                continue
            seen_gates.add(name)
            gates.append(name)
            master, pins = self.netlist.instances[name]
            for pin, net in pins.items():
                if self.cells[master].directions.get(pin) == "input":
                    nets.append(net)
        return gates, boundary

    def fanout_within(self, bits, gates):
        """Gates of a set that the given nets reach."""
        found = set()
        nets = list(bits)
        while nets:
            for load in self.netlist.loads.get(nets.pop(), []):
                if load[0] == "pin" and load[1] in gates and load[1] not in found:
                    found.add(load[1])
                    master, pins = self.netlist.instances[load[1]]
                    nets.extend(net for pin, net in pins.items() if self.cells[master].directions.get(pin) == "output")
        return found

    def observed(self, load):
        """First register, port or memory pin that a load reaches, if any."""
        loads = [load]
        seen = set()
        while loads:
            current = loads.pop()
            if current[0] == "port":
                return current[1]
            name, pin = current[1], current[2]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            if cell.sequential or cell.buses:
                return f"{name}/{pin}"
            if name in seen:
                continue
            seen.add(name)
            for other, net in pins.items():
                if cell.directions.get(other) == "output":
                    loads.extend(self.netlist.loads.get(net, []))
        return None

    def next_state_pins(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        return {pin: net for pin, net in pins.items() if cell.directions.get(pin) == "input" and pin not in cell.clocks}

    def clock_source(self, name):
        """Port or clock gate behind a register's clock pin, through buffers."""
        master, pins = self.netlist.instances[name]
        clock_pins = [pin for pin in pins if pin in self.cells[master].clocks]
        if not clock_pins:
            return None
        bit = pins[clock_pins[0]]
        for _ in range(1000):
            reference = self.boundary(bit)
            if reference is not None:
                return reference.get("port") or reference.get("instance")
            _, driver, pin = self.netlist.drivers[bit]
            driver_master, driver_pins = self.netlist.instances[driver]
            inputs = [net for other, net in driver_pins.items() if self.cells[driver_master].directions.get(other) == "input"]
            if len(inputs) != 1:
                return driver
            bit = inputs[0]
        return None


@functools.lru_cache(maxsize=None)
def exhaustive_pattern(index, count):
    """Truth-table column of input index among count inputs."""
    pattern = ((1 << (1 << index)) - 1) << (1 << index)
    width = 1 << (index + 1)
    while width < 1 << count:
        pattern |= pattern << width
        width *= 2
    return pattern


def biased_value(key, bias, width):
    """Random word whose bits are one with probability bias / 8."""
    words = []
    for draw in range(3):
        digest = b""
        counter = 0
        while len(digest) * 8 < width:
            digest += hashlib.sha256(f"{key}:{draw}:{counter}".encode()).digest()
            counter += 1
        words.append(int.from_bytes(digest, "big") & ((1 << width) - 1))
    bits = bias & 1, (bias >> 1) & 1, (bias >> 2) & 1
    value = 0
    for bit, word in zip(bits, words):
        value = (value | word) if bit else (value & word)
    return value


def cone_value(design, bit, patterns, mask):
    def source(reference):
        key = design.key(reference)
        return patterns[key] if key else design.fixed_value(reference, mask)
    return design.evaluate(bit, {}, source, mask)


def is_buffer(cell):
    """A cell that only repeats its one input."""
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    return len(inputs) == 1 and len(outputs) == 1 and cell.functions.get(outputs[0], "").strip("() ") == inputs[0]


def liberty_files(flow_home, vt):
    found = []
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    for group in LIBRARY_GROUPS:
        matches = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*")))
        if not matches:
            fail(f"no {group} {vt} Liberty file under {directory}")
        found.append(matches[0])
    for name in MEMORY_NAMES:
        path = os.path.join(directory, f"{name}.lib")
        if not os.path.exists(path):
            fail(f"no Liberty file {path}")
        found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesis of the unchanged RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--out", required=True, help="JSON patch to write")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the kit's TT files of --vt and the memories)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--vt", default="LVT")
    parser.add_argument("--vectors", type=int, default=256)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--removed", nargs="*", default=[], help="registers that the change removes on purpose")
    args = parser.parse_args()
    if args.vectors < 64:
        fail("at least 64 vectors are needed")

    # Read the libraries and both netlists
    paths = args.liberty or liberty_files(args.flow_home, args.vt)
    cells = read_liberty(paths)
    report(f"{len(cells)} Liberty cells from {len(paths)} files")
    old = Design(Netlist(args.old, cells), cells, args.vectors, args.seed)
    new = Design(Netlist(args.new, cells), cells, args.vectors, args.seed)
    for design in (old, new):
        report(f"{design.netlist.path}: {len(design.netlist.instances)} cells, {len(design.registers)} registers")

    # Match the registers by name
    added = sorted(set(new.registers) - set(old.registers))
    missing = sorted(set(old.registers) - set(new.registers))
    unexplained = [name for name in missing if name not in args.removed]
    for name in missing:
        if name in args.removed:
            report(f"register {name} removed on purpose")
    if unexplained:
        fail(f"{len(unexplained)} registers of {args.old} have no match: {' '.join(unexplained[:20])}")

    # Compare every next-state input, and the outputs and memory inputs
    counts = Counter()

    def differs(old_bit, new_bit):
        counts["points"] += 1
        if old.signature(old_bit) == new.signature(new_bit):
            counts["identical"] += 1
            return False
        if old.value(old_bit) != new.value(new_bit):
            return True
        old_keys = old.support(old_bit, SUPPORT_LIMIT)
        new_keys = new.support(new_bit, SUPPORT_LIMIT)
        if old_keys is None or new_keys is None:
            return False
        keys = sorted(old_keys | new_keys)
        if len(keys) <= EXHAUSTIVE_LIMIT:
            counts["exhaustive"] += 1
            width = 1 << len(keys)
            mask = (1 << width) - 1
            patterns = {key: exhaustive_pattern(index, len(keys)) for index, key in enumerate(keys)}
            return cone_value(old, old_bit, patterns, mask) != cone_value(new, new_bit, patterns, mask)
        if old_keys == new_keys:
            return False
        counts["biased"] += 1
        for bias in BIASES:
            patterns = {key: biased_value(f"{args.seed}:{bias}:{key}", bias, BIASED_VECTORS) for key in keys}
            mask = (1 << BIASED_VECTORS) - 1
            if cone_value(old, old_bit, patterns, mask) != cone_value(new, new_bit, patterns, mask):
                return True
        return False

    altered = []
    for name in sorted(set(old.registers) & set(new.registers)):
        old_pins = old.next_state_pins(name)
        new_pins = new.next_state_pins(name)
        if set(old_pins) != set(new_pins) or old.registers[name] != new.registers[name]:
            fail(f"register {name} changed its cell or pins")
        if any(differs(old_pins[pin], new_pins[pin]) for pin in new_pins):
            altered.append(name)
    other_changes = []
    for bit, direction in new.netlist.ports.items():
        if direction == "output" and old.netlist.ports.get(bit) == "output":
            if differs(bit, bit):
                other_changes.append(f"output {bit}")
    for name, (master, pins) in new.netlist.instances.items():
        if not cells[master].buses:
            continue
        if old.netlist.instances.get(name, (None,))[0] != master:
            other_changes.append(f"memory {name}")
            continue
        old_pins = old.netlist.instances[name][1]
        for pin, net in pins.items():
            if cells[master].directions.get(pin.split("[")[0]) == "input" and pin in old_pins:
                if differs(old_pins[pin], net):
                    other_changes.append(f"memory input {name}/{pin}")
    if set(old.netlist.ports) != set(new.netlist.ports):
        other_changes.append("port list")
    report(f"{counts['points']} next-state, output and memory points compared on {args.vectors} random vectors, "
           f"{counts['identical']} of them alike in structure, {counts['exhaustive']} of them also exhaustively (up to {EXHAUSTIVE_LIMIT} inputs) and "
           f"{counts['biased']} with a changed support on {len(BIASES)} x {BIASED_VECTORS} biased vectors")
    if other_changes:
        fail(f"changes outside registers cannot be patched: {' '.join(other_changes[:20])}")

    # Collect the cones of the added and altered registers
    targets = [(name, "added") for name in added] + [(name, "altered") for name in altered]
    if not targets:
        fail("no register was added or altered")
    gates = {}
    boundary = {}
    registers = []
    for name, status in targets:
        master, pins = new.netlist.instances[name]
        cone_gates = []
        cone_boundary = {}
        for pin, bit in new.next_state_pins(name).items():
            found_gates, found_boundary = new.cone(bit)
            cone_gates.extend(gate for gate in found_gates if gate not in cone_gates)
            cone_boundary.update(found_boundary)
        own = [bit for bit, reference in cone_boundary.items() if reference.get("instance") == name]
        feedback = new.fanout_within(own, set(cone_gates))
        for gate in cone_gates:
            gates[gate] = new.netlist.instances[gate]
        boundary.update(cone_boundary)
        outputs = {pin: bit for pin, bit in pins.items() if cells[master].directions.get(pin) == "output"}
        clock = new.clock_source(name)
        registers.append({
            "name": name,
            "status": status,
            "master": master,
            "pins": pins,
            "outputs": outputs,
            "clock": clock,
            "cone_cells": len(cone_gates),
            "boundary": len(cone_boundary),
            "feedback_cells": len(feedback),
        })
        report(f"{status} register {name} ({master}, clock {clock}): {len(cone_gates)} cone cells, "
               f"{len(cone_boundary)} boundary nets, {len(feedback)} cells on the paths from its own output")

    # Every load of an added register must be inside the copied cones, or
    # lead nowhere (a kept wire)
    cone_loads = {(gate, pin) for gate, (master, pins) in gates.items() for pin in pins}
    cone_loads |= {(register["name"], pin) for register in registers for pin in register["pins"]}
    for register in registers:
        if register["status"] != "added":
            continue
        for pin, bit in register["outputs"].items():
            for load in new.netlist.loads.get(bit, []):
                if load[0] != "port" and (load[1], load[2]) in cone_loads:
                    continue
                sink = new.observed(load)
                if sink:
                    fail(f"added register {register['name']} feeds {sink} outside the copied cones")
                report(f"added register {register['name']} also feeds {load[1]}/{load[2]}, which reaches nothing, left out")

    # Write the patch
    references = sorted({json.dumps(reference, sort_keys=True) for reference in boundary.values()})
    kinds = Counter(json.loads(reference)["kind"] for reference in references)
    patch = {
        "old": os.path.abspath(args.old),
        "new": os.path.abspath(args.new),
        "vectors": args.vectors,
        "registers": registers,
        "cells": [
            {
                "name": gate,
                "master": master,
                "pins": pins,
                "outputs": sorted(pin for pin in pins if cells[master].directions.get(pin) == "output"),
                "buffer": is_buffer(cells[master]),
            }
            for gate, (master, pins) in gates.items()
        ],
        "boundary": boundary,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
        handle.write("\n")
    masters = Counter(master for master, _ in gates.values())
    report(f"{len([r for r in registers if r['status'] == 'added'])} registers added, "
           f"{len([r for r in registers if r['status'] == 'altered'])} altered")
    report(f"{len(gates)} cone cells, {sum(is_buffer(cells[master]) for master, _ in gates.values())} of them buffers: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    report(f"{len(references)} boundary references: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    report(f"wrote {args.out}")


if __name__ == "__main__":
    main()
