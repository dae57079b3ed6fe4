#!/usr/bin/env python3
"""Scan chain tracer for the gate-level netlist."""

import argparse
import collections
import re
import sys

CHAINS = 16
CHAIN_CLOCK = ["core_clk"] * 15 + ["fabric_clk"]
RESET_PORTS = {"core_rst_n", "fabric_rst_n"}
UNKNOWN_LENGTH = 0xFFFFFFFF

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(((?:\s*\\\S+\s|[^()\\])*)\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b(.*)$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
BUFFER_BODY = re.compile(r"assign\s+(\w+)\s*=\s*(~?)\s*(\w+)\s*;")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_models(paths):
    """Output pins of every cell model, and which cells only buffer or invert."""
    outputs = {}
    inputs = {}
    buffers = {}
    for path in paths:
        module = None
        body = []
        with open(path) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    outputs[module] = set()
                    inputs[module] = set()
                    body = []
                    continue
                if module is None:
                    continue
                if line.strip().startswith("endmodule"):
                    # A cell whose one output follows its one input through plain assigns is a buffer or inverter
                    if len(inputs[module]) == 1 and len(outputs[module]) == 1:
                        assigns = {target: (invert == "~", origin)
                                   for target, invert, origin in BUFFER_BODY.findall("".join(body))}
                        (origin,), (target,) = inputs[module], outputs[module]
                        net, inverted = target, False
                        while net in assigns:
                            invert, net = assigns.pop(net)
                            inverted ^= invert
                        if net == origin:
                            buffers[module] = (origin, target, inverted)
                    module = None
                    continue
                body.append(line)
                match = DECLARATION.match(line)
                if not match:
                    continue
                names = re.sub(r"\[[^\]]*\]", " ", match.group(2))
                names = re.sub(r"\b(wire|logic|reg|signed)\b", " ", names)
                for name in re.split(r"[,;)\s]+", names):
                    if name:
                        (outputs if match.group(1) == "output" else inputs)[module].add(name)
    return outputs, buffers


def expand(expression):
    """Bits of a pin connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1])
        return [net_name(part) for part in parts]
    return [net_name(expression)] if expression else []


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as source:
            text = source.read()
        start = text.index(");", text.index("module")) + 2
        end = text.rindex("endmodule")

        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports_in = set()
        self.ports_out = set()
        alias = {}
        unknown = set()

        for statement in STATEMENT.findall(text[start:end]):
            match = DECLARATION.match(statement.strip())
            if match and match.group(1) in ("input", "output"):
                self.declare(match.group(1), match.group(2))
                continue
            match = ASSIGN.match(statement)
            if match:
                alias[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, name = match.group(1), net_name(match.group(2))
            if cell not in outputs:
                unknown.add(cell)
                continue
            pins = {}
            for pin, expression in PIN.findall(match.group(3)):
                bits = expand(expression)
                pins[pin] = bits
                for bit in bits:
                    if pin in outputs[cell]:
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            self.cells[name] = (cell, pins)

        if unknown:
            raise SystemExit("FAIL: no model for cells " + " ".join(sorted(unknown)))

        # An assigned output port is one more load on its source net
        self.port_of = collections.defaultdict(list)
        for port, source in alias.items():
            self.port_of[source].append(port)
        for port in self.ports_out:
            if port not in alias:
                self.port_of[port].append(port)

    def declare(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*?)\s*;?\s*$", text, re.S)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = range(min(high, low), max(high, low) + 1)
            ports = [f"{name.strip()}[{bit}]" for name in names.split(",") for bit in bits]
        else:
            ports = [name.strip() for name in text.strip(" ;\n").split(",")]
        (self.ports_in if direction == "input" else self.ports_out).update(ports)

    def pin(self, name, pin):
        bits = self.cells[name][1].get(pin, [])
        return bits[0] if bits else None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def scan_step(netlist, buffers, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, False, [])]
    seen = set()
    while pending:
        net, inverted, path = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted, path))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name][0]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inverted, path))
            elif cell in buffers and pin == buffers[cell][0]:
                output = netlist.pin(name, buffers[cell][1])
                if output is not None:
                    pending.append((output, inverted ^ buffers[cell][2], path + [name]))
    return found


def clock_root(netlist, buffers, net, memo):
    """Port or cell at the root of a clock net, through buffers, inverters and clock gates."""
    trail = []
    root = None
    while net is not None and root is None:
        if net in memo:
            root = memo[net]
            break
        trail.append(net)
        if net in netlist.ports_in:
            root = net
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            root = "undriven"
            break
        name = driver[0]
        cell = netlist.cells[name][0]
        if cell in buffers:
            net = netlist.pin(name, buffers[cell][0])
        elif cell.startswith("ICG"):
            net = netlist.pin(name, "CLK")
        else:
            root = f"{name} ({cell})"
    for visited in trail:
        memo[visited] = root
    return root


def data_source(netlist, buffers, net):
    """Port or driving cell of a net, through buffers and inverters."""
    while net is not None:
        if net in netlist.ports_in:
            return ("port", net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell = netlist.cells[driver[0]][0]
        if cell not in buffers:
            return ("cell", driver[0])
        net = netlist.pin(driver[0], buffers[cell][0])
    return None


def trace_chain(netlist, buffers, index, owner):
    """Follow one chain from its scan_in port to its scan_out port."""
    flops = []
    inverters = 0
    net = f"scan_in[{index}]"
    where = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    if net not in netlist.ports_in:
        return flops, inverters, f"no port {net}"
    while True:
        found = scan_step(netlist, buffers, net)
        if not found:
            return flops, inverters, f"{where} reaches no scan input and no scan_out port"
        if len(found) > 1:
            ends = ", ".join(name for _, name, _, _ in found[:4])
            return flops, inverters, f"{where} reaches {len(found)} scan inputs or ports ({ends})"
        kind, name, inverted, path = found[0]
        inverters += sum(buffers[netlist.cells[cell][0]][2] for cell in path)
        if kind == "port":
            if name != target:
                return flops, inverters, f"{where} ends at {name}, not {target}"
            return flops, inverters, None
        if name in owner:
            return flops, inverters, f"{where} feeds {name}, already on chain {owner[name]}"
        owner[name] = index
        flops.append(name)
        net = netlist.pin(name, "QN")
        where = name
        if net is None:
            return flops, inverters, f"{name} has QN open"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="Verilog models of every cell")
    parser.add_argument("--chains", required=True, help="chain table to write for the testbench")
    arguments = parser.parse_args()

    outputs, buffers = read_models(arguments.models)
    netlist = Netlist(arguments.netlist, outputs)
    scan_flops = sorted(name for name, (cell, _) in netlist.cells.items() if is_scan_flop(cell))
    print(f"Trace: {len(netlist.cells)} cells, {len(scan_flops)} scan flops in {arguments.netlist}")
    if not scan_flops:
        print("FAIL: the netlist has no scan flops")
        return 1

    failures = []
    warnings = []
    owner = {}
    memo = {}
    table = []
    for index in range(CHAINS):
        flops, inverters, fault = trace_chain(netlist, buffers, index, owner)
        parity = (len(flops) + inverters) % 2
        clocks = collections.Counter(
            clock_root(netlist, buffers, netlist.pin(flop, "CLK"), memo) for flop in flops)
        clock_text = ", ".join(f"{clock} {count}" for clock, count in clocks.most_common())
        if fault:
            print(f"Chain {index:2d}: broken after {len(flops)} flops: {fault}")
            failures.append(f"chain {index} broken after {len(flops)} flops: {fault}")
            table.append((UNKNOWN_LENGTH, parity))
            continue
        if not flops:
            failures.append(f"chain {index} holds no flop")
        print(f"Chain {index:2d}: {len(flops):5d} flops, {inverters} inverters, "
              f"{'inverting' if parity else 'non-inverting'}, clocks: {clock_text}")
        table.append((len(flops), parity))

        # Check the chain's clock domain
        foreign = {clock: count for clock, count in clocks.items() if clock != CHAIN_CLOCK[index]}
        if foreign:
            failures.append(f"chain {index} mixes clocks ({clock_text}), expected {CHAIN_CLOCK[index]} only")

        # Check the last flop for a synchronizer first stage
        if flops:
            last = flops[-1]
            source = data_source(netlist, buffers, netlist.pin(last, "D"))
            own_clock = clock_root(netlist, buffers, netlist.pin(last, "CLK"), memo)
            first_stage = False
            if source and source[0] == "port" and source[1] in RESET_PORTS:
                first_stage = True
            elif source and source[0] == "cell" and is_scan_flop(netlist.cells[source[1]][0]):
                source_clock = clock_root(netlist, buffers, netlist.pin(source[1], "CLK"), memo)
                first_stage = source_clock != own_clock
            if first_stage:
                warnings.append(f"chain {index} ends on synchronizer first stage {last} (D from {source[1]})")

    # Check that every scan flop sits on a chain
    orphans = [name for name in scan_flops if name not in owner]
    if orphans:
        print(f"Trace: {len(orphans)} scan flops on no chain, e.g. {', '.join(orphans[:3])}")
        failures.append(f"{len(orphans)} scan flops on no chain")

    # Report balance of the core chains
    core_lengths = [length for length, _ in table[:15] if length != UNKNOWN_LENGTH]
    if core_lengths:
        print(f"Trace: core chains {min(core_lengths)} to {max(core_lengths)} flops, "
              f"fabric chain {table[15][0] if table[15][0] != UNKNOWN_LENGTH else 'broken'}")

    with open(arguments.chains, "w") as chain_file:
        chain_file.write("// Generated by scripts/scan_chains.py: length and inversion of each chain\n")
        for length, parity in table:
            chain_file.write(f"{length:08x} {parity:x}\n")

    for warning in warnings:
        print(f"WARN: {warning}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
