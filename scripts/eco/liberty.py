import gzip
import re
from pathlib import Path

from verilog import NetlistError

CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*;")
EXPRESSION = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<constant>[01])|(?P<symbol>[!'()*&|+^]))")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> expression tree
        self.kind = "logic"      # logic, flop, clock_gate, tie
        self.clock = None
        self.data = None
        self.states = []         # flop: state variable that follows data, and its complement
        self.state_inverted = False

    @property
    def pins(self):
        return self.inputs + list(self.outputs)


# BOOLEAN FUNCTIONS
# Trees are tuples: ("var", name), ("const", 0 or 1), ("not", a), ("and", a, b), ("or", a, b),
# ("xor", a, b). Liberty writes AND as '*', '&' or a plain space, and NOT as '!' or a trailing "'".
def parse_function(text, where):
    tokens = []
    position = 0
    text = text.strip().strip('"')
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"{where}: cannot read function '{text}'")
        tokens.append(match.group("name") or match.group("constant") or match.group("symbol"))
        position = match.end()
    tree, rest = _or(tokens, 0, where, text)
    if rest != len(tokens):
        raise NetlistError(f"{where}: cannot read function '{text}'")
    return tree


def _or(tokens, index, where, text):
    left, index = _xor(tokens, index, where, text)
    while index < len(tokens) and tokens[index] in ("+", "|"):
        right, index = _xor(tokens, index + 1, where, text)
        left = ("or", left, right)
    return left, index


def _xor(tokens, index, where, text):
    left, index = _and(tokens, index, where, text)
    while index < len(tokens) and tokens[index] == "^":
        right, index = _and(tokens, index + 1, where, text)
        left = ("xor", left, right)
    return left, index


def _and(tokens, index, where, text):
    left, index = _unary(tokens, index, where, text)
    while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")", "'"):
        if tokens[index] in ("*", "&"):
            index += 1
        right, index = _unary(tokens, index, where, text)
        left = ("and", left, right)
    return left, index


def _unary(tokens, index, where, text):
    if index >= len(tokens):
        raise NetlistError(f"{where}: function '{text}' ends early")
    token = tokens[index]
    if token == "!":
        inner, index = _unary(tokens, index + 1, where, text)
        tree = ("not", inner)
    elif token == "(":
        tree, index = _or(tokens, index + 1, where, text)
        if index >= len(tokens) or tokens[index] != ")":
            raise NetlistError(f"{where}: unbalanced brackets in '{text}'")
        index += 1
    elif token in ("0", "1"):
        tree = ("const", int(token))
        index += 1
    elif token in "*&+|^)'":
        raise NetlistError(f"{where}: cannot read function '{text}'")
    else:
        tree = ("var", token)
        index += 1
    while index < len(tokens) and tokens[index] == "'":
        tree = ("not", tree)
        index += 1
    return tree, index


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    operator = tree[0]
    if operator == "var":
        return values[tree[1]]
    if operator == "const":
        return tree[1]
    if operator == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[operator]


def python_text(tree, names):
    operator = tree[0]
    if operator == "var":
        return names[tree[1]]
    if operator == "const":
        return "ONES" if tree[1] else "ZEROS"
    if operator == "not":
        return f"~{python_text(tree[1], names)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[operator]
    return f"({python_text(tree[1], names)} {symbol} {python_text(tree[2], names)})"


def verilog_text(tree, names):
    operator = tree[0]
    if operator == "var":
        return names[tree[1]]
    if operator == "const":
        return f"1'b{tree[1]}"
    if operator == "not":
        return f"~{verilog_text(tree[1], names)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[operator]
    return f"({verilog_text(tree[1], names)} {symbol} {verilog_text(tree[2], names)})"


# LIBERTY GROUPS
# Only the top two levels of a cell (its attributes, and its pin and ff groups) are read, so
# the timing and power tables inside are stepped over without parsing.
def groups(text):
    found = []
    depth = 0
    start = 0
    header_start = 0
    flat = []
    for match in re.finditer(r"[{};]", text):
        symbol = match.start()
        if match.group() == "{":
            if depth == 0:
                header = text[header_start:symbol]
                flat.append(text[start:header_start])
                start = symbol + 1
                found_header = header.strip()
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth < 0:
                raise NetlistError("unbalanced braces in a Liberty group")
            if depth == 0:
                found.append((found_header, text[start:symbol]))
                start = header_start = symbol + 1
        elif depth == 0:
            header_start = symbol + 1
    if depth:
        raise NetlistError("unclosed Liberty group")
    flat.append(text[start:])
    return found, "".join(flat)


def attributes(text):
    return {name: value.strip().strip('"') for name, value in ATTRIBUTE.findall(text)}


def group_name(header):
    match = re.match(r"(\w+)\s*\((.*)\)\s*$", header, flags=re.S)
    if not match:
        return header, ""
    return match.group(1), match.group(2).strip().strip('"')


def cell_of(name, body, path):
    cell = Cell(name)
    children, own = groups(body)
    where = f"{path}: cell {name}"
    state_groups = []
    for header, inner in children:
        kind, argument = group_name(header)
        if kind == "pin":
            values = attributes(groups(inner)[1])
            direction = values.get("direction")
            if direction == "input":
                cell.inputs.append(argument)
            elif direction == "output":
                if "function" in values:
                    cell.outputs[argument] = parse_function(values["function"], f"{where} pin {argument}")
                else:
                    cell.outputs[argument] = None
            elif direction != "internal":
                raise NetlistError(f"{where}: pin {argument} has direction {direction}")
        elif kind in ("ff", "latch", "statetable"):
            state_groups.append((kind, argument, attributes(groups(inner)[1])))
        elif kind in ("bus", "bundle"):
            raise NetlistError(f"{where}: bus pins are not read")
    if "clock_gating_integrated_cell" in attributes(own):
        cell.kind = "clock_gate"
        cell.clock = next((pin for pin in cell.inputs if pin in ("CLK", "CK")), None)
        if cell.clock is None:
            raise NetlistError(f"{where}: clock gate without a CLK pin")
        return cell
    if state_groups:
        kind, argument, values = state_groups[0]
        if kind != "ff" or len(state_groups) > 1:
            raise NetlistError(f"{where}: only single flops are read, not {kind}")
        states = [part.strip().strip('"') for part in argument.split(",")]
        next_state = parse_function(values["next_state"], f"{where} next_state")
        cell.clock = parse_function(values["clocked_on"], f"{where} clocked_on")[1]
        if "D" not in cell.inputs:
            raise NetlistError(f"{where}: flop without a D pin")
        cell.data = "D"
        cell.kind = "flop"
        # The scan pins held at 0 must leave the state a copy of D or of its complement.
        held = {pin: 0 for pin in cell.inputs}
        outcome = []
        for data in (0, 1):
            for scan_in in (0, 1):
                held.update({"D": data, "SI": scan_in})
                outcome.append(evaluate(next_state, held))
        if outcome == [0, 0, 1, 1]:
            inverted = False
        elif outcome == [1, 1, 0, 0]:
            inverted = True
        else:
            raise NetlistError(f"{where}: next state is not D with the scan pins at 0")
        cell.state_inverted = inverted
        for pin, tree in cell.outputs.items():
            if tree is None or not variables(tree) <= set(states):
                raise NetlistError(f"{where}: output {pin} is not a function of the state")
        cell.states = states
        return cell
    for pin, tree in cell.outputs.items():
        if tree is None:
            raise NetlistError(f"{where}: output {pin} has no function")
        unknown = variables(tree) - set(cell.inputs)
        if unknown:
            raise NetlistError(f"{where}: output {pin} uses {', '.join(sorted(unknown))}")
    if not cell.inputs and all(tree[0] == "const" for tree in cell.outputs.values()):
        cell.kind = "tie"
    return cell


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no Liberty file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, _, body_start, body_end in cell_spans(text, wanted):
            if name in cells:
                continue
            cells[name] = cell_of(name, text[body_start:body_end], path)
    return cells


def cell_spans(text, wanted):
    # A cell's body ends where the next cell starts, or at the library's last brace.
    starts = [(match.group(1), match.start(), match.end()) for match in CELL.finditer(text)]
    for number, (name, start, body_start) in enumerate(starts):
        if name not in wanted:
            continue
        end = starts[number + 1][1] if number + 1 < len(starts) else text.rindex("}")
        body_end = text.rindex("}", body_start, end)
        yield name, start, body_start, body_end


def restricted_library(source_paths, kinds, path):
    header = None
    bodies = {}
    for source in source_paths:
        text = read_text(source)
        starts = [(match.group(1), match.start()) for match in CELL.finditer(text)]
        if header is None and starts:
            header = text[:starts[0][1]]
        for name, start, _, body_end in cell_spans(text, kinds):
            bodies.setdefault(name, text[start:body_end + 1])
    missing = sorted(set(kinds) - set(bodies))
    if missing:
        raise NetlistError(f"no Liberty cell for {', '.join(missing)}")
    header = re.sub(r"library\s*\(\s*\"?[\w$]+\"?\s*\)", "library (spare_kinds)", header, count=1)
    Path(path).write_text(header + "\n".join(bodies[name] for name in sorted(bodies)) + "\n}\n")
