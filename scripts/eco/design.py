import zlib
from collections import defaultdict

import numpy as np

from liberty import python_text
from verilog import CONSTANT_NETS, NetlistError

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


class Design:
    def __init__(self, module, cells, macros, held, label):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.held = held             # input port -> constant value
        self.label = label
        self.driver = {}             # net -> (kind, instance or port, pin)
        self.loads = defaultdict(list)
        self.pin_net = {}            # (instance, pin) -> net
        self.registers = {}
        self.clock_gates = []
        self.logic = []
        self.macro_pins = {}         # macro instance -> {pin bit: net}
        self._connect()
        self.order = self._order()

    def _drive(self, net, source):
        if net in self.driver:
            raise NetlistError(f"{self.label}: net {net} has two drivers ({self.driver[net][1]} and {source[1]})")
        self.driver[net] = source

    def _connect(self):
        module = self.module
        for port, direction in module.ports.items():
            if direction == "inout":
                raise NetlistError(f"{self.label}: inout port {port}")
            if direction == "input":
                for bit in module.bits(port):
                    self._drive(bit, ("port", bit, None))
        for name in module.order:
            instance = module.instances[name]
            if instance.cell in self.cells:
                cell = self.cells[instance.cell]
                unknown = set(instance.pins) - set(cell.pins)
                if unknown:
                    raise NetlistError(f"{self.label}: {instance.cell} {name} has no pin {', '.join(sorted(unknown))}")
                for pin, bits in instance.pins.items():
                    if len(bits) > 1:
                        raise NetlistError(f"{self.label}: pin {name}/{pin} takes {len(bits)} bits")
                    if not bits:
                        continue
                    net = module.canonical(bits[0])
                    self.pin_net[name, pin] = net
                    if pin in cell.outputs:
                        self._drive(net, ("cell", name, pin))
                    else:
                        self.loads[net].append((name, pin))
                missing = [pin for pin in cell.inputs if (name, pin) not in self.pin_net]
                if missing and cell.kind != "flop":
                    raise NetlistError(f"{self.label}: {name} has open inputs {', '.join(missing)}")
                if cell.kind == "flop":
                    if (name, cell.data) not in self.pin_net or (name, cell.clock) not in self.pin_net:
                        raise NetlistError(f"{self.label}: flop {name} has an open D or clock pin")
                    self.registers[name] = instance
                elif cell.kind == "clock_gate":
                    self.clock_gates.append(name)
                else:
                    self.logic.append(name)
            elif instance.cell in self.macros:
                ports = self.macros[instance.cell]
                pins = {}
                for pin, bits in instance.pins.items():
                    if pin not in ports.ports:
                        raise NetlistError(f"{self.label}: {instance.cell} {name} has no pin {pin}")
                    if not bits:
                        continue
                    expected = ports.bits(pin)
                    if len(bits) != len(expected):
                        raise NetlistError(f"{self.label}: {name}/{pin} takes {len(bits)} bits, the block has {len(expected)}")
                    for bit_name, bit in zip(expected, bits):
                        net = module.canonical(bit)
                        pins[bit_name] = net
                        if ports.ports[pin] == "output":
                            self._drive(net, ("macro", name, bit_name))
                        else:
                            self.loads[net].append((name, bit_name))
                self.macro_pins[name] = pins
            else:
                raise NetlistError(f"{self.label}: unknown cell {instance.cell} ({name})")
        for bit in module.port_bits("output"):
            self.loads[module.canonical(bit)].append((None, bit))
        for value, net in enumerate(CONSTANT_NETS):
            if net in self.loads:
                self._drive(net, ("constant", value, None))
        undriven = sorted(net for net in self.loads if net not in self.driver)
        if undriven:
            raise NetlistError(f"{self.label}: {len(undriven)} undriven nets, for example {', '.join(undriven[:5])}")

    def _order(self):
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in self.logic:
            cell = self.cells[self.module.instances[name].cell]
            inputs = {self.pin_net[name, pin] for pin in cell.inputs}
            pending = [net for net in inputs if self.driver[net][0] == "cell"
                       and self.cells[self.module.instances[self.driver[net][1]].cell].kind in ("logic", "tie")]
            waiting[name] = len(pending)
            for net in pending:
                users[net].append(name)
            if not pending:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell = self.cells[self.module.instances[name].cell]
            for pin in cell.outputs:
                for user in users.get(self.pin_net.get((name, pin)), ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(self.logic):
            stuck = sorted(name for name, count in waiting.items() if count)
            raise NetlistError(f"{self.label}: combinational loop through {len(stuck)} cells, for example {stuck[0]}")
        return order

    # STRUCTURE
    def instance_cell(self, name):
        return self.cells[self.module.instances[name].cell]

    def data_net(self, register):
        return self.pin_net[register, self.instance_cell(register).data]

    def clock_net(self, register):
        return self.pin_net[register, self.instance_cell(register).clock]

    def single_input(self, name):
        cell = self.instance_cell(name)
        if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        tree = next(iter(cell.outputs.values()))
        if tree == ("var", cell.inputs[0]):
            return self.pin_net[name, cell.inputs[0]], False
        if tree == ("not", ("var", cell.inputs[0])):
            return self.pin_net[name, cell.inputs[0]], True
        return None

    def trace_clock(self, net, memo):
        if net in memo:
            if memo[net] is None:
                raise NetlistError(f"{self.label}: clock loop at {net}")
            return memo[net]
        memo[net] = None
        kind, name, _ = self.driver[net]
        if kind == "port":
            result = (name, ())
        elif kind != "cell":
            raise NetlistError(f"{self.label}: clock net {net} is driven by {kind} {name}")
        else:
            cell = self.instance_cell(name)
            if cell.kind == "clock_gate":
                port, enables = self.trace_clock(self.pin_net[name, cell.clock], memo)
                own = tuple(self.pin_net[name, pin] for pin in cell.inputs if pin != cell.clock)
                result = (port, enables + (own,))
            else:
                step = self.single_input(name)
                if step is None:
                    raise NetlistError(f"{self.label}: clock net {net} is driven by logic ({cell.name} {name})")
                result = self.trace_clock(step[0], memo)
        memo[net] = result
        return result

    def fanout_nets(self, sources):
        reached = set(sources)
        for name in self.order:
            cell = self.instance_cell(name)
            if any(self.pin_net[name, pin] in reached for pin in cell.inputs):
                reached.update(self.pin_net[name, pin] for pin in cell.outputs if (name, pin) in self.pin_net)
        return reached


# BIT-PARALLEL SIMULATION
class Patterns:
    def __init__(self, words, seed):
        self.words = words
        self.seed = seed
        self.cache = {}

    def __call__(self, name):
        if name not in self.cache:
            generator = np.random.default_rng([self.seed, zlib.crc32(name.encode())])
            values = generator.integers(0, 2**64, size=self.words, dtype=np.uint64, endpoint=False)
            # Blocks of words with a bias towards 0 or 1, so that wide conditions (an address
            # compare, a counter at its bound) also come true in some patterns.
            blocks = np.array_split(np.arange(self.words), 8)
            for number, block in enumerate(blocks[1:], start=1):
                depth = 1 + number // 2
                extra = generator.integers(0, 2**64, size=(depth, len(block)), dtype=np.uint64, endpoint=False)
                if generator.integers(2):
                    values[block] = values[block] & np.bitwise_and.reduce(extra, axis=0)
                else:
                    values[block] = values[block] | np.bitwise_or.reduce(extra, axis=0)
            self.cache[name] = values
        return self.cache[name]


def compile_cells(cells):
    compiled = {}
    for cell in cells.values():
        if cell.kind not in ("logic", "tie"):
            continue
        arguments = {pin: f"p{number}" for number, pin in enumerate(cell.inputs)}
        functions = {}
        for pin, tree in cell.outputs.items():
            text = python_text(tree, arguments)
            functions[pin] = eval(f"lambda ONES, ZEROS, {', '.join(arguments.values())}: {text}" if arguments
                                  else f"lambda ONES, ZEROS: {text}")
        compiled[cell.name] = functions
    return compiled


FLOP_FUNCTIONS = {}


def flop_outputs(cell, value):
    if cell.name not in FLOP_FUNCTIONS:
        names = {name: f"s{number}" for number, name in enumerate(cell.states)}
        FLOP_FUNCTIONS[cell.name] = {
            pin: eval(f"lambda {', '.join(names.values())}: {python_text(tree, names)}")
            for pin, tree in cell.outputs.items()}
    state = ~value if cell.state_inverted else value
    states = [state, ~state][:len(cell.states)]
    return {pin: function(*states) for pin, function in FLOP_FUNCTIONS[cell.name].items()}


def free_variables(design):
    """(net, variable) of every source net but the held ports and constants. A register's
    variable is the data it captured, which both designs share by the register's name."""
    for net, (kind, name, pin) in design.driver.items():
        if kind == "port" and name not in design.held:
            yield net, f"port:{name}"
        elif kind == "macro":
            yield net, f"macro:{name}/{pin}"
    for name in design.registers:
        for pin in design.instance_cell(name).outputs:
            if (name, pin) in design.pin_net:
                yield design.pin_net[name, pin], f"register:{name}"
    for name in design.clock_gates:
        for pin in design.instance_cell(name).outputs:
            if (name, pin) in design.pin_net:
                yield design.pin_net[name, pin], f"clock_gate:{design.label}:{name}"


def supports(design, numbers):
    support = {}
    for net, variable in free_variables(design):
        support[net] = 1 << numbers.setdefault(variable, len(numbers))
    pin_net = design.pin_net
    for name in design.order:
        cell = design.instance_cell(name)
        value = 0
        for pin in cell.inputs:
            value |= support.get(pin_net[name, pin], 0)
        for pin in cell.outputs:
            if (name, pin) in pin_net:
                support[pin_net[name, pin]] = value
    return support


def simulate(design, patterns, compiled, given=None):
    given = given or {}
    words = patterns.words
    ones = np.full(words, ALL_ONES, dtype=np.uint64)
    zeros = np.zeros(words, dtype=np.uint64)
    values = {}
    for net, (kind, name, _) in design.driver.items():
        if kind == "port" and name in design.held:
            values[net] = ones if design.held[name] else zeros
        elif kind == "constant":
            values[net] = ones if name else zeros
    for net, variable in free_variables(design):
        if variable in given:
            values[net] = given[variable]
        elif variable.startswith("register:"):
            name = variable.split(":", 1)[1]
            pin = design.driver[net][2]
            values[net] = flop_outputs(design.instance_cell(name), patterns(variable))[pin]
        else:
            values[net] = patterns(variable)
    pin_net = design.pin_net
    instances = design.module.instances
    cells = design.cells
    for name in design.order:
        cell = cells[instances[name].cell]
        functions = compiled[cell.name]
        arguments = [values[pin_net[name, pin]] for pin in cell.inputs]
        for pin, function in functions.items():
            net = pin_net.get((name, pin))
            if net is not None:
                values[net] = function(ones, zeros, *arguments)
    return values


def is_constant(words):
    return not words.any() or bool((words == ALL_ONES).all())


def weight(words):
    ones = int(np.bitwise_count(words).sum())
    return min(ones, words.size * 64 - ones)
