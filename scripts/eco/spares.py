import csv
import re
from pathlib import Path

from verilog import NetlistError

COLUMNS = ("name", "master", "x_um", "y_um", "clock")
KINDS = ("INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1", "AO21x1",
         "OA21x2", "AO22x1", "XOR2x1", "XNOR2x1", "TIEHIx1", "TIELOx1", "SDFHx1")
SUFFIX = "_ASAP7_75t_R"
SPARE_NAME = re.compile(r"^spare_[a-z0-9]+_(?!tie$)\w+$")


class Spare:
    def __init__(self, name, master, x, y, clock):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.clock = clock
        self.pins = {}           # pin -> net in the base, None if open


def read_spares(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no spare list {path}")
    spares = []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or ())]
        if missing:
            raise NetlistError(f"{path}: no column {', '.join(missing)} (found {','.join(reader.fieldnames or ())})")
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[column] is None for column in COLUMNS):
                raise NetlistError(f"{path}:{line}: expected {len(reader.fieldnames)} fields")
            master = row["master"].strip()
            if master.removesuffix(SUFFIX) not in KINDS or not master.endswith(SUFFIX):
                raise NetlistError(f"{path}:{line}: {master} is not a spare kind")
            try:
                x, y = float(row["x_um"]), float(row["y_um"])
            except ValueError:
                raise NetlistError(f"{path}:{line}: location is not a number") from None
            clock = row["clock"].strip() or None
            if master.startswith("SDFH") and clock is None:
                raise NetlistError(f"{path}:{line}: spare flop {row['name']} has no clock")
            spares.append(Spare(row["name"].strip(), master, x, y, clock))
    names = [spare.name for spare in spares]
    if len(set(names)) != len(names):
        raise NetlistError(f"{path}: a spare is listed twice")
    return spares


def spares_in_base(base, memo):
    spares = []
    for name, instance in base.module.instances.items():
        if not SPARE_NAME.match(name) or instance.cell.removesuffix(SUFFIX) not in KINDS:
            continue
        clock = None
        if base.instance_cell(name).kind == "flop":
            clock = base.trace_clock(base.clock_net(name), memo)[0]
        spares.append(Spare(name, instance.cell, None, None, clock))
    if not spares:
        raise NetlistError("the base has no spare cells")
    return spares


def check_spares(spares, base, memo):
    for spare in spares:
        instance = base.module.instances.get(spare.name)
        if instance is None:
            raise NetlistError(f"spare {spare.name} is not in the base netlist")
        if instance.cell != spare.master:
            raise NetlistError(f"spare {spare.name} is {instance.cell} in the base, {spare.master} in the list")
        cell = base.instance_cell(spare.name)
        for pin in cell.pins:
            spare.pins[pin] = base.pin_net.get((spare.name, pin))
        if cell.kind == "flop":
            port, enables = base.trace_clock(base.clock_net(spare.name), memo)
            if port != spare.clock or enables:
                raise NetlistError(f"spare flop {spare.name} is clocked from {port}, the list says {spare.clock}")
            tied = [cell.data]
        else:
            tied = list(cell.inputs)
            for pin in cell.outputs:
                net = spare.pins[pin]
                if net is not None and base.loads.get(net):
                    raise NetlistError(f"spare {spare.name} output {pin} already drives {net}")
        for pin in tied:
            net = spare.pins[pin]
            kind, name, _ = base.driver[net] if net else (None, None, None)
            if kind != "cell" or base.instance_cell(name).kind != "tie":
                raise NetlistError(f"spare {spare.name} pin {pin} is not tied ({net})")


# LOCATIONS FROM THE LAYOUT
def read_def(path, instances, ports):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no DEF {path}")
    scale = None
    places = {}
    pins = {}
    section = None
    statement = ""
    position = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with path.open() as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                    if places or pins:
                        break
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if ";" not in line:
                continue
            text, statement = statement, ""
            parts = text.split(None, 2)
            if len(parts) < 2 or parts[0] != "-":
                continue
            name = re.sub(r"\\(.)", r"\1", parts[1])
            wanted = instances if section == "components" else ports
            if name not in wanted:
                continue
            match = position.search(text)
            if match:
                (places if section == "components" else pins)[name] = (int(match.group(1)), int(match.group(2)))
    if scale is None:
        raise NetlistError(f"{path}: no UNITS DISTANCE MICRONS")
    missing = sorted((set(instances) - set(places)) | (set(ports) - set(pins)))
    if missing:
        raise NetlistError(f"{path}: no placement for {len(missing)} names, for example {', '.join(missing[:3])}")
    found = {name: (x / scale, y / scale) for name, (x, y) in places.items()}
    found.update({("port", name): (x / scale, y / scale) for name, (x, y) in pins.items()})
    return found


# ASSIGNMENT
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def relax(movable, links, fixed, rounds=200):
    if fixed:
        start = (sum(x for x, _ in fixed.values()) / len(fixed), sum(y for _, y in fixed.values()) / len(fixed))
    else:
        start = (0.0, 0.0)
    where = {node: start for node in movable}
    for _ in range(rounds):
        for node in movable:
            points = [fixed[other] if other in fixed else where[other] for other in links.get(node, ())]
            if points:
                where[node] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return where


def nearest_first(wanted, free, label):
    pairs = sorted((distance(place, (spare.x, spare.y)), node, spare.name)
                   for node, place in wanted.items() for spare in free)
    by_name = {spare.name: spare for spare in free}
    chosen = {}
    used = set()
    for length, node, spare in pairs:
        if node in chosen or spare in used:
            continue
        chosen[node] = (by_name[spare], length)
        used.add(spare)
    if len(chosen) < len(wanted):
        raise NetlistError(f"too few spares ({label}): {len(wanted)} needed, {len(free)} free")
    return chosen
