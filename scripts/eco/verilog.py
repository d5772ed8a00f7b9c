import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<integer>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.X)
CONSTANT_NETS = ("1'b0", "1'b1")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port -> direction
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> Instance
        self.aliases = {}        # net bit -> net bit it is assigned from
        self.escaped = set()     # names written as escaped identifiers
        self.order = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port, way in self.ports.items() if direction in (None, way) for bit in self.bits(port)]

    def canonical(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"{self.name}: assign loop through {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins         # pin -> list of net bits, most significant first (None if open)
        self.line = line


def tokens_of(text):
    comments = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
    text = comments.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        tokens.append((kind, value, line))
    return tokens


def constant_bits(value, path, line):
    text = value.replace(" ", "").replace("_", "")
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    if any(digit in "xXzZ?" for digit in digits):
        raise NetlistError(f"{path}:{line}: unknown or floating constant {value}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return [CONSTANT_NETS[(number >> index) & 1] for index in reversed(range(width))]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}: file ends inside a statement")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value, line

    def identifier(self, module=None):
        kind, value, line = self.take()
        if kind == "escaped":
            if module is not None:
                module.escaped.add(value[1:])
            return value[1:]
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{value}'")
        return value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "integer" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value, self.path, line)
        name = self.identifier(module)
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def declaration(self, module, keyword):
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            name = self.identifier(module)
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if self.take()[1] == ";":
                return

    def instance(self, module, cell, line):
        name = self.identifier(module)
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                _, value, pin_line = self.take()
                if value != ".":
                    raise NetlistError(f"{self.path}:{pin_line}: {cell} {name}: only named pin connections are read")
                pin = self.identifier()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if self.take()[1] == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}:{line}: instance {name} appears twice")
        module.instances[name] = Instance(cell, name, pins, line)
        module.order.append(name)

    def module(self, ports_only):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            depth = 0
            while True:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if kind == "end":
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source
            elif ports_only:
                self.skip_statement()
            elif kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped") and self.peek(2)[1] == "(":
                self.take()
                self.instance(module, value.lstrip("\\"), line)
            else:
                raise NetlistError(f"{self.path}:{line}: unparsed statement starting '{value}'")


def read_modules(path, ports_only=False, physical=None):
    """Modules of a flat netlist. Unconnected instances of the physical cells (fill, taps) are
    dropped before parsing, because a routed netlist holds millions of them."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no netlist {path}")
    text = path.read_text()
    if physical:
        empty = re.compile(rf"^[ \t]*(?:{physical})\w*[ \t]+\\?\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*$", re.M)
        text = empty.sub("", text)
    parser = Parser(tokens_of(text), path)
    modules = {}
    while parser.peek()[0] != "end":
        kind, value, line = parser.peek()
        if value != "module":
            raise NetlistError(f"{path}:{line}: unparsed statement starting '{value}'")
        module = parser.module(ports_only)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_module(path, top, ports_only=False, physical=None):
    modules = read_modules(path, ports_only, physical)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top} (found {', '.join(sorted(modules))})")
    return modules[top]
