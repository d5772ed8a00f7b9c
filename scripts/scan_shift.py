#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_OUT_GATE = re.compile(r"^AND2x")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
MARGIN = 16
SUMMARY = ("chain", "length", "inverted", "clock", "first", "last")


class NetlistError(Exception):
    pass


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}:\[\]=]")


def name_of(token):
    return token[1:] if token.startswith("\\") else re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port -> (direction, msb, lsb) or (direction, None, None)
        self.instances = []     # (cell, name, {pin: [net bits, most significant first]})
        self.aliases = {}

    def bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def expression_bits(tokens, module):
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if re.match(r"^\d+'", token) or token.isdigit():
            bits.append(None)
            continue
        net = name_of(token)
        if net in module.ports and module.ports[net][1] is not None:
            bits.extend(module.bits(net))
        else:
            bits.append(net)
    return bits


def parse_connections(text, module):
    tokens = TOKEN.findall(text)
    connections = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = name_of(tokens[index + 1])
        if tokens[index + 2] != "(":
            raise NetlistError(f"unparsed connection of pin {pin}")
        depth = 1
        end = index + 3
        while depth:
            if end >= len(tokens):
                raise NetlistError(f"unbalanced connection of pin {pin}")
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
            end += 1
        connections[pin] = expression_bits(tokens[index + 3:end - 1], module)
        index = end
    return connections


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(name_of(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                declared = re.match(r"^\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
                msb = int(declared.group(1)) if declared.group(1) else None
                lsb = int(declared.group(2)) if declared.group(2) else None
                for port in declared.group(3).split(","):
                    module.ports[name_of(port.strip())] = (keyword, msb, lsb)
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                left_bits = expression_bits(TOKEN.findall(left), module)
                right_bits = expression_bits(TOKEN.findall(right), module)
                if len(left_bits) != len(right_bits):
                    raise NetlistError(f"{path}: assign of unequal widths: {statement[:80]}")
                for target, source in zip(left_bits, right_bits):
                    if target is not None and source is not None and target != source:
                        module.aliases[target] = source
            else:
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
                if not instance:
                    raise NetlistError(f"{path}: unparsed statement: {statement[:80]}")
                module.instances.append((instance.group(1), name_of(instance.group(2)),
                                         parse_connections(instance.group(3), module)))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


# CONNECTIVITY
class Graph:
    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.loads = {}
        self.drivers = {}
        self.port_of = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_of[module.canonical(bit)] = bit
        for number, (cell, name, connections) in enumerate(module.instances):
            for pin, bits in connections.items():
                for position, net in enumerate(bits):
                    if net is None:
                        continue
                    net = module.canonical(net)
                    if self.is_output(cell, pin):
                        self.drivers[net] = (number, pin)
                    else:
                        bit = len(bits) - 1 - position
                        self.loads.setdefault(net, []).append((number, pin, bit))

    def is_output(self, cell, pin):
        if cell in self.macros:
            return self.macros[cell].ports[pin][0] == "output"
        return pin in OUTPUT_PINS

    def pin_net(self, number, pin, bit=0):
        cell, name, connections = self.module.instances[number]
        bits = connections.get(pin)
        if not bits:
            return None
        net = bits[len(bits) - 1 - bit]
        return None if net is None else self.module.canonical(net)

    # Scan elements reached from a net through buffers and inverters, with the inversions on the way.
    def successors(self, net):
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.port_of.get(net, "").startswith("scan_out["):
                found.append(("port", self.port_of[net], inverted))
            for number, pin, bit in self.loads.get(net, []):
                cell = self.module.instances[number][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", number, inverted))
                elif cell in self.macros and pin == "scan_in":
                    found.append(("macro", (number, bit), inverted))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_net(number, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER.match(cell))))
                elif SCAN_OUT_GATE.match(cell) and pin in ("A", "B"):
                    # A scan output's gate passes the chain while its other input is scan_en.
                    other = self.pin_net(number, "B" if pin == "A" else "A")
                    output = self.pin_net(number, "Y")
                    if other is not None and output is not None and self.driven_from(other, "scan_en"):
                        pending.append((output, inverted))
        return found

    # Whether a net is driven from the port without inversion.
    def driven_from(self, net, port):
        return self.port_behind(net) == (port, 0)

    # The port behind a net through buffers and inverters, and through clock gates where gates is
    # set, with the inversions on the way. Anything else, or a loop, gives no port.
    def port_behind(self, net, gates=False):
        inverted = 0
        seen = set()
        while net is not None and net not in seen:
            if net in self.port_of:
                return self.port_of[net], inverted
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                break
            number = driver[0]
            cell = self.module.instances[number][0]
            if gates and CLOCK_GATE.match(cell):
                net = self.pin_net(number, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.pin_net(number, "A")
            else:
                break
        return None, inverted

    # The cells that a net feeds, for messages.
    def described_loads(self, net):
        loads = [f"{self.module.instances[number][0]} {self.module.instances[number][1]}.{pin}"
                 for number, pin, _ in self.loads.get(net, [])[:4]]
        return ", ".join(loads) or "no cell"


# Every chain from its scan_in bit to its scan_out bit. Each cell is listed with the inversion
# between scan_in and its SI pin, so with the value that it holds relative to scan_in.
def trace(graph, macro_chains):
    module = graph.module
    flops = {number for number, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)}
    chained = set()
    chains = []
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    for index, start in enumerate(reversed(module.bits("scan_in"))):
        net = module.canonical(start)
        length = 0
        inverted = 0
        clocks = set()
        elements = []
        cells = []
        while True:
            found = graph.successors(net)
            if len(found) != 1:
                described = ", ".join(f"{kind} {target}" for kind, target, _ in found)
                if not found:
                    described = f"nothing (it feeds {graph.described_loads(net)})"
                raise NetlistError(f"chain {index}: after {length} flops, net {net} reaches {described}")
            kind, target, through = found[0]
            inverted ^= through
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends at {target}")
                break
            if kind == "flop":
                if target in chained:
                    raise NetlistError(f"chain {index}: flop {module.instances[target][1]} is in two chains or a loop")
                chained.add(target)
                length += 1
                cells.append((module.instances[target][1], inverted))
                inverted ^= 1
                clocks.add(graph.port_behind(graph.pin_net(target, "CLK"), gates=True)[0])
                elements.append(module.instances[target][1])
                net = graph.pin_net(target, "QN")
            else:
                number, bit = target
                cell, name, _ = module.instances[number]
                if target in chained:
                    raise NetlistError(f"chain {index}: {name} chain {bit} is in two chains or a loop")
                chained.add(target)
                inner = macro_chains[cell][bit]
                length += inner["length"]
                cells.extend((f"{name}/{inner_cell}", inner_inverted ^ inverted) for inner_cell, inner_inverted in inner["cells"])
                inverted ^= inner["inverted"]
                clocks.add(graph.port_behind(graph.pin_net(number, "clk"), gates=True)[0])
                elements.append(f"{name} chain {bit}")
                net = graph.pin_net(number, "scan_out", bit)
            if net is None:
                raise NetlistError(f"chain {index}: {elements[-1]} drives no net")
        if not elements:
            raise NetlistError(f"chain {index} holds no flop")
        if len(clocks) != 1 or None in clocks:
            raise NetlistError(f"chain {index}: flops on clocks {sorted(str(clock) for clock in clocks)}")
        chains.append({"chain": index, "length": length, "inverted": inverted, "clock": clocks.pop(),
                       "first": elements[0], "last": elements[-1], "cells": cells})
    left = flops - chained
    if left:
        names = ", ".join(module.instances[number][1] for number in sorted(left)[:5])
        raise NetlistError(f"{len(left)} scan flops are in no chain, for example {names}")
    for number, (cell, name, _) in enumerate(module.instances):
        unused = [bit for bit in range(len(macro_chains.get(cell, []))) if (number, bit) not in chained]
        if unused:
            raise NetlistError(f"{name}: its chains {unused} are in no chain")
    return chains


# STITCH REPORTS
def tile_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\d+): (\d+) flops", line)
        if not match:
            raise NetlistError(f"{path}: unparsed line: {line}")
        lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def lane_report(path, tile_lengths):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        core = re.match(r"^chain (\d+) clk: (\d+) flops west, tiles (\d+) to (\d+), (\d+) flops east$", line)
        apb = re.match(r"^chain (\d+) pclk: (\d+) flops$", line)
        if core:
            chain = int(core.group(1))
            tiles = int(core.group(4)) - int(core.group(3)) + 1
            lengths[chain] = int(core.group(2)) + int(core.group(5)) + tiles * tile_lengths[chain]
        elif apb:
            lengths[int(apb.group(1))] = int(apb.group(2))
        else:
            raise NetlistError(f"{path}: unparsed line: {line}")
    return lengths


# BENCH SETTINGS
def write_bench(out, top, chains):
    count = len(chains)
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int MARGIN = {MARGIN};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(chain["inverted"]) for chain in chains) + "};",
    ]
    (out / "chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for port, (direction, msb, lsb) in top.ports.items():
        if port in ("clk", "pclk"):
            value = port
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    (out / "dut.svh").write_text(f"{top.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.report] + ([args.tile_netlist, args.tile_report] if args.tile_netlist else []):
        if not Path(path).is_file():
            raise NetlistError(f"no file {path}")

    macros = {}
    macro_chains = {}
    tile_lengths = None
    if args.tile_netlist:
        tile_modules = read_netlist(args.tile_netlist)
        tile = tile_modules[args.tile]
        macros[args.tile] = tile
        macro_chains[args.tile] = trace(Graph(tile, {}), {})
        tile_lengths = tile_report(args.tile_report)
        compare(macro_chains[args.tile], tile_lengths, args.tile_report)

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    chains = trace(Graph(top, macros), macro_chains)
    expected = lane_report(args.report, tile_lengths) if tile_lengths else tile_report(args.report)
    compare(chains, expected, args.report)

    write_bench(out, top, chains)
    summaries = [{key: chain[key] for key in SUMMARY} for chain in chains]
    (out / "chains.json").write_text(json.dumps({"netlist": args.netlist, "tile_netlist": args.tile_netlist,
                                                 "chains": summaries}, indent=1) + "\n")
    print(f"{args.top}: {len(chains)} chains traced in {args.netlist}")
    for chain in chains:
        print(f"  chain {chain['chain']}: {chain['length']} flops on {chain['clock']}, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}")


def compare(chains, expected, report):
    if sorted(expected) != [chain["chain"] for chain in chains]:
        raise NetlistError(f"{report} lists chains {sorted(expected)}, the netlist has {len(chains)}")
    wrong = [f"chain {chain['chain']}: {chain['length']} flops in the netlist, {expected[chain['chain']]} in {report}"
             for chain in chains if chain["length"] != expected[chain["chain"]]]
    if wrong:
        raise NetlistError("; ".join(wrong))


# LOG OF THE RUN
def check(args):
    chains = json.loads(Path(args.out, "chains.json").read_text())["chains"]
    log = Path(args.log)
    if not log.is_file():
        raise NetlistError(f"no log {log}")
    measured = {}
    verdict = None
    for line in log.read_text().splitlines():
        row = re.match(r"^CHAIN (\d+) length (\d+) measured (-?\d+) inverted ([01]) measured ([01x]) mismatches (\d+)$", line)
        if row:
            measured[int(row.group(1))] = row.groups()[1:]
        elif line.startswith("SCAN SHIFT "):
            verdict = line.split()[2]
    rows = []
    failed = verdict != "PASS"
    for chain in chains:
        index = chain["chain"]
        if index not in measured:
            rows.append(f"{index:>5} {chain['length']:>7} {'-':>8} {chain['inverted']:>8} {'-':>8} {'-':>10}  no result")
            failed = True
            continue
        length, arrived, inverted, seen, mismatches = measured[index]
        good = (int(length) == chain["length"] == int(arrived) and int(inverted) == chain["inverted"]
                and seen == str(chain["inverted"]) and mismatches == "0")
        failed |= not good
        rows.append(f"{index:>5} {chain['length']:>7} {arrived:>8} {chain['inverted']:>8} {seen:>8} {mismatches:>10}  "
                    f"{'ok' if good else 'FAIL'}")
    report = [f"{'chain':>5} {'length':>7} {'shifted':>8} {'inverts':>8} {'seen':>8} {'mismatches':>10}"] + rows
    report.append(f"scan shift {'FAIL' if failed else 'PASS'}: {len(chains)} chains, bench said {verdict or 'nothing'}")
    Path(args.out, "scan_shift.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--report", help="the stitch report of the level")
    parser.add_argument("--tile", default="kkr_tile")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        return check(args)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan shift FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
