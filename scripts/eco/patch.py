import os
import re
import shutil
import subprocess
from collections import Counter, defaultdict

import numpy as np

from design import ALL_ONES, Design, compile_cells, is_constant, simulate, weight
from liberty import verilog_text
from verilog import NetlistError, read_module

KEY_WORDS = 4
HOLD_BUFFER = re.compile(r"^HB\d")
SPARE = re.compile(r"^spare_")


# SIGNATURE INDEX OF THE BASE
class BaseIndex:
    def __init__(self, base, values, support, excluded, min_weight):
        self.base = base
        self.values = values
        self.support = support
        self.min_weight = min_weight
        self.table = defaultdict(list)
        for net, words in values.items():
            if net in excluded or is_constant(words) or weight(words) < min_weight:
                continue
            key, inverted = self.key(words)
            self.table[key].append((net, inverted))

    @staticmethod
    def key(words):
        inverted = bool(words[0] & np.uint64(1))
        head = ~words[:KEY_WORDS] if inverted else words[:KEY_WORDS]
        return head.tobytes(), inverted

    def matches(self, words, support):
        if is_constant(words) or weight(words) < self.min_weight:
            return []
        key, inverted = self.key(words)
        found = []
        for net, other in self.table.get(key, ()):
            if self.support[net] != support:
                continue
            candidate = self.values[net]
            polarity = inverted != other
            if np.array_equal(~candidate if polarity else candidate, words):
                found.append((net, polarity))
        found.sort(key=lambda item: (item[1],) + self.driver_rank(item[0]) + (item[0],))
        return found

    def driver_rank(self, net):
        # A hold buffer's output is late by design, and a repeater's is one stage later than
        # its input, so the patch taps the earliest copy of a signal.
        kind, name, _ = self.base.driver[net]
        if kind == "port":
            # A port's own net reaches logic only through the port buffer, which sign-off asks
            # of every port, so the buffer's output is taken where it carries the same value.
            return (2, 0)
        if kind != "cell":
            return (0, 0)
        if HOLD_BUFFER.match(self.base.instance_cell(name).name):
            return (1, 0)
        step = self.base.single_input(name)
        return (0, 1 if step and not step[1] else 0)


def excluded_base_nets(base, clock_nets):
    held = {net for net, (kind, name, _) in base.driver.items() if kind == "port" and name in base.held}
    excluded = base.fanout_nets(held) | set(clock_nets)
    for net, (kind, name, _) in base.driver.items():
        if kind in ("cell", "macro") and SPARE.match(name):
            excluded.add(net)
        if kind == "cell" and base.instance_cell(name).kind == "clock_gate":
            excluded |= base.fanout_nets({net})
    return excluded


# CLOCKS
def clock_of(design, register, memo, values):
    port, enables = design.trace_clock(design.clock_net(register), memo)
    enable = np.full(next(iter(values.values())).size, ALL_ONES, dtype=np.uint64)
    for group in enables:
        either = np.zeros_like(enable)
        for net in group:
            either = either | values[net]
        enable = enable & either
    return port, enable, bool(enables)


# CHANGED REGISTERS
def compare(base, new, base_values, new_values, base_support, new_support, only_new, scan_pins):
    """Registers new in the new design and those whose data differs, with the checks around them.
    A register whose data reads a new register counts as changed even where the patterns show no
    difference, because a rare condition (a read at one address) can hide it. Other differences
    of support alone are most likely redundant logic, and are only listed."""
    base_memo, new_memo = {}, {}
    added = sorted(name for name in new.registers if name not in base.registers)
    removed = sorted(name for name in base.registers if name not in new.registers and not SPARE.match(name))
    changed = {}
    suspects = []
    problems = []
    for name in sorted(new.registers):
        if name not in base.registers:
            continue
        base_port, base_enable, _ = clock_of(base, name, base_memo, base_values)
        new_port, new_enable, _ = clock_of(new, name, new_memo, new_values)
        if base_port != new_port:
            problems.append(f"register {name} moves from clock {base_port} to {new_port}")
        elif not np.array_equal(base_enable, new_enable):
            problems.append(f"register {name} has another clock gate enable")
        base_net, new_net = base.data_net(name), new.data_net(name)
        if not np.array_equal(base_values[base_net], new_values[new_net]):
            changed[name] = "data"
        elif new_support[new_net] & only_new:
            changed[name] = "support"
        elif base_support[base_net] != new_support[new_net]:
            suspects.append(name)
    clocks = {}
    for name in added:
        port, _, gated = clock_of(new, name, new_memo, new_values)
        if gated:
            problems.append(f"new register {name} is on a gated clock; spare flops are on ungated clocks")
        clocks[name] = port
    for bit in new.module.port_bits("output"):
        if bit not in base.module.port_bits("output"):
            problems.append(f"output {bit} is new")
            continue
        base_net, new_net = base.module.canonical(bit), new.module.canonical(bit)
        if not np.array_equal(base_values[base_net], new_values[new_net]):
            problems.append(f"output {bit} changes; only register inputs are patched")
    for bit in new.module.port_bits("input"):
        if bit not in base.module.port_bits("input"):
            problems.append(f"input {bit} is new")
    for macro, pins in new.macro_pins.items():
        for pin, new_net in pins.items():
            if pin.split("[")[0] in scan_pins:
                continue
            base_net = base.macro_pins.get(macro, {}).get(pin)
            if base_net is None:
                problems.append(f"block pin {macro}/{pin} is not connected in the base")
            elif base_net not in base_memo and not np.array_equal(base_values[base_net], new_values[new_net]):
                problems.append(f"block pin {macro}/{pin} changes; only register inputs are patched")
    clock_nets = set(base_memo)
    return added, changed, suspects, removed, clocks, problems, clock_nets


# PATCH EXTRACTION
def extract(new, index, new_values, new_support, targets, added):
    nodes = {}
    stack = [new.data_net(name) for name in targets]
    while stack:
        net = stack.pop()
        if net in nodes:
            continue
        kind, name, pin = new.driver[net]
        if kind == "constant":
            nodes[net] = ("constant", name)
            continue
        if kind == "cell" and new.instance_cell(name).kind == "tie":
            nodes[net] = ("constant", new.instance_cell(name).outputs[pin][1])
            continue
        if kind == "cell" and name in added:
            nodes[net] = ("register", name, pin)
            continue
        found = index.matches(new_values[net], new_support[net])
        if found:
            nodes[net] = ("cut", found[0][0], found[0][1])
            continue
        if kind != "cell":
            raise NetlistError(f"new design: {kind} {name} {pin or ''} (net {net}) has no net in the base")
        cell = new.instance_cell(name)
        if cell.kind == "flop":
            raise NetlistError(f"new design: output of register {name} has no net in the base")
        if cell.kind != "logic":
            raise NetlistError(f"new design: data cone reaches {cell.name} {name}")
        nodes[net] = ("gate", name, pin)
        stack.extend(new.pin_net[name, input_pin] for input_pin in cell.inputs)
    return nodes


# PATCH LOGIC AS VERILOG
def logic_module(new, nodes, targets, module_name):
    names = {}
    inputs = {}
    for net, node in sorted(nodes.items()):
        if node[0] == "cut":
            inputs.setdefault(("cut", node[1]), f"i{len(inputs)}")
        elif node[0] == "register":
            inputs.setdefault(("register", node[1], node[2]), f"i{len(inputs)}")
    for net in sorted(nodes):
        names[net] = f"w{len(names)}"
    outputs = {name: f"o{number}" for number, name in enumerate(targets)}
    lines = []
    for net, node in sorted(nodes.items(), key=lambda item: names[item[0]]):
        wire = names[net]
        if node[0] == "constant":
            lines.append(f"  assign {wire} = 1'b{node[1]};")
        elif node[0] == "cut":
            source = inputs["cut", node[1]]
            lines.append(f"  assign {wire} = {'~' if node[2] else ''}{source};")
        elif node[0] == "register":
            lines.append(f"  assign {wire} = {inputs['register', node[1], node[2]]};")
        else:
            _, instance, pin = node
            cell = new.instance_cell(instance)
            arguments = {input_pin: names[new.pin_net[instance, input_pin]] for input_pin in cell.inputs}
            lines.append(f"  assign {wire} = {verilog_text(cell.outputs[pin], arguments)};")
    for name, port in outputs.items():
        lines.append(f"  assign {port} = {names[new.data_net(name)]};")
    ports = list(inputs.values()) + list(outputs.values())
    text = [f"module {module_name} ({', '.join(ports)});"]
    text += [f"  input {port};  // {' '.join(source[1:])}" for source, port in inputs.items()]
    text += [f"  output {port};  // {name} data" for name, port in outputs.items()]
    text += [f"  wire {names[net]};  // {net}" for net in sorted(nodes)]
    text += lines + ["endmodule", ""]
    return "\n".join(text), inputs, outputs


# MAPPING ONTO SPARE KINDS
def map_patch(logic_path, library_path, mapped_path, module_name, kinds, log_path):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise NetlistError("yosys is not on PATH")
    ties = []
    high = next((kind for kind in kinds if kind.startswith("TIEHI")), None)
    low = next((kind for kind in kinds if kind.startswith("TIELO")), None)
    if high or low:
        ties = ["hilomap -singleton" + (f" -hicell {high} H" if high else "") + (f" -locell {low} L" if low else "")]
    script = [
        f"read_verilog {logic_path}",
        f"hierarchy -top {module_name}",
        "proc", "flatten", "opt -full",
        "techmap", "opt -full",
        f"abc -liberty {library_path}",
        *ties,
        "opt_clean -purge",
        f"write_verilog -noattr -noexpr {mapped_path}",
    ]
    # The mapper hangs where TERM is unset and TMPDIR is long.
    environment = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM") or "xterm")
    result = subprocess.run([yosys, "-q", "-l", str(log_path), "-p", "; ".join(script)],
                            capture_output=True, text=True, env=environment, timeout=600)
    if result.returncode != 0:
        raise NetlistError(f"yosys failed ({result.returncode}): {(result.stderr or result.stdout).strip()[-400:]}")


def read_mapped(mapped_path, module_name, cells):
    module = read_module(mapped_path, module_name)
    unknown = sorted({instance.cell for instance in module.instances.values()} - set(cells))
    if unknown:
        raise NetlistError(f"{mapped_path}: cells outside the spare kinds: {', '.join(unknown)}")
    mapped = Design(module, cells, {}, {}, "patch")
    constants = sorted(name for kind, name, _ in mapped.driver.values() if kind == "constant")
    if constants:
        raise NetlistError(f"the patch needs a constant {constants[0]} and no spare tie cell gives it")
    return mapped


# SECOND RUN
def confirm(base, new, nodes, changed, mapped, inputs, outputs, patterns, cells):
    compiled = compile_cells(cells)
    base_values = simulate(base, patterns, compiled)
    new_values = simulate(new, patterns, compiled)
    failures = []
    for net, node in nodes.items():
        if node[0] != "cut":
            continue
        words = base_values[node[1]]
        if not np.array_equal(~words if node[2] else words, new_values[net]):
            failures.append(f"cut point {net} = {'~' if node[2] else ''}{node[1]}")
    for name in new.registers:
        if name in base.registers and name not in changed:
            if not np.array_equal(base_values[base.data_net(name)], new_values[new.data_net(name)]):
                failures.append(f"register {name} differs on the second run only")
    if mapped is not None:
        given = {}
        for source, port in inputs.items():
            if source[0] == "cut":
                given[f"port:{port}"] = base_values[source[1]]
            else:
                given[f"port:{port}"] = new_values[new.pin_net[source[1], source[2]]]
        mapped_values = simulate(mapped, patterns, compiled, given)
        for name, port in outputs.items():
            if not np.array_equal(mapped_values[mapped.module.canonical(port)], new_values[new.data_net(name)]):
                failures.append(f"mapped patch output {port} ({name}) differs from the new design")
    return failures


def gate_counts(mapped):
    return Counter(instance.cell for instance in mapped.module.instances.values())
