import csv
import re
from collections import defaultdict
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


# STAND-INS
# Other kinds that do a kind's work with some inputs tied: the patch's pins on the spare's, and the
# spare's tied pins. A 0 stays on the cluster's own tie net; a 1 comes from the cluster's spare
# TIEHI. Each cluster holds one or two of each kind, so without them a patch spills into
# clusters far away.
SUBSTITUTES = {
    "INVx2": [("NOR2x1", {"A": "A"}, {"B": 0}), ("XNOR2x1", {"A": "A"}, {"B": 0}),
              ("NAND2x1", {"A": "A"}, {"B": 1}), ("XOR2x1", {"A": "A"}, {"B": 1}),
              ("AOI21x1", {"A": "A1"}, {"A2": 1, "B": 0}), ("OAI21x1", {"A": "A1"}, {"A2": 0, "B": 1}),
              ("AOI22x1", {"A": "A1"}, {"A2": 1, "B1": 0, "B2": 0}),
              ("OAI22x1", {"A": "A1"}, {"A2": 0, "B1": 1, "B2": 0})],
    "NAND2x1": [("AOI21x1", {"A": "A1", "B": "A2"}, {"B": 0}),
                ("AOI22x1", {"A": "A1", "B": "A2"}, {"B1": 0, "B2": 0}),
                ("OAI21x1", {"A": "A1", "B": "B"}, {"A2": 0}),
                ("OAI22x1", {"A": "A1", "B": "B1"}, {"A2": 0, "B2": 0})],
    "NOR2x1": [("OAI21x1", {"A": "A1", "B": "A2"}, {"B": 1}),
               ("OAI22x1", {"A": "A1", "B": "A2"}, {"B1": 1, "B2": 0}),
               ("AOI21x1", {"A": "A1", "B": "B"}, {"A2": 1}),
               ("AOI22x1", {"A": "A1", "B": "B1"}, {"A2": 1, "B2": 1})],
    "BUFx2": [("AO21x1", {"A": "B"}, {"A1": 0, "A2": 0}), ("XOR2x1", {"A": "A"}, {"B": 0}),
              ("XNOR2x1", {"A": "A"}, {"B": 1}), ("AO22x1", {"A": "A1"}, {"A2": 1, "B1": 0, "B2": 0}),
              ("OA21x2", {"A": "A1"}, {"A2": 0, "B": 1})],
    "AO21x1": [("AO22x1", {"A1": "A1", "A2": "A2", "B": "B1"}, {"B2": 1})],
    "AOI21x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B": "B1"}, {"B2": 1})],
    "OAI21x1": [("OAI22x1", {"A1": "A1", "A2": "A2", "B": "B1"}, {"B2": 0})],
}
SUBSTITUTE_PENALTY_UM = 3.0


def cluster_of(spare):
    return spare.name.split("_")[1]


def stand_in_first(wanted, spares, used, forms):
    # Greedy over every spare that can do each gate's work, nearest first, a stand-in counted a
    # little farther than a spare of the gate's own kind.
    by_master = defaultdict(list)
    for spare in spares:
        by_master[spare.master].append(spare)
    highs = {cluster_of(spare): spare for spare in spares if spare.master == "TIEHIx1" + SUFFIX}
    options = []
    for node, (kind, place) in wanted.items():
        short = kind[:-len(SUFFIX)] if kind.endswith(SUFFIX) else kind
        forms_of_kind = [(short, None, {})] + SUBSTITUTES.get(short, [])
        for index, (master, pins, ties) in enumerate(forms_of_kind):
            for spare in by_master.get(master + SUFFIX, ()):
                if 1 in ties.values() and cluster_of(spare) not in highs:
                    continue
                cost = distance(place, (spare.x, spare.y)) + (SUBSTITUTE_PENALTY_UM if index else 0.0)
                # Gates that only a spare of their own kind can do choose first, so that a stand-in
                # does not take the one spare that such a gate needs.
                phase = 0 if short not in SUBSTITUTES else 1
                options.append((phase, cost, node, spare.name, index))
    options.sort(key=lambda option: (option[0], option[1], str(option[2]), option[3], option[4]))
    by_name = {spare.name: spare for spare in spares}
    chosen = {}
    for _, cost, node, name, index in options:
        if node in chosen or name in used:
            continue
        spare = by_name[name]
        kind = wanted[node][0]
        short = kind[:-len(SUFFIX)] if kind.endswith(SUFFIX) else kind
        master, pins, ties = ([(short, None, {})] + SUBSTITUTES.get(short, []))[index]
        if 1 in ties.values():
            used.add(highs[cluster_of(spare)].name)
        chosen[node] = (spare, distance(wanted[node][1], (spare.x, spare.y)))
        forms[node] = (pins, ties, highs.get(cluster_of(spare)))
        used.add(name)
    missing = [node for node in wanted if node not in chosen]
    if missing:
        raise NetlistError(f"too few spares for {len(missing)} gates, for example {missing[0][1]} "
                           f"({wanted[missing[0]][0]})")
    return chosen


def forms_for(kind, master):
    short = kind[:-len(SUFFIX)] if kind.endswith(SUFFIX) else kind
    for index, (other, pins, ties) in enumerate([(short, None, {})] + SUBSTITUTES.get(short, [])):
        if other + SUFFIX == master:
            return index, pins, ties
    return None


def refine(nets, kinds, chosen, forms, spares, fixed, rounds=20):
    # Moves and swaps of gates between spares while the patch's wire gets shorter. A net counts
    # by its half perimeter, and the part over 40 um ten times again, since an x1 spare drives
    # such a wire past the slew limit.
    highs = {cluster_of(spare): spare for spare in spares if spare.master == "TIEHIx1" + SUFFIX}
    by_name = {spare.name: spare for spare in spares}
    taken = {chosen[node][0].name for node in chosen}

    def place(node):
        if node in kinds:
            spare = chosen[node][0]
            return spare.x, spare.y
        return fixed.get(node)

    def net_cost(points):
        places = [place(point) for point in points]
        places = [where for where in places if where is not None]
        if len(places) < 2:
            return 0.0
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        return length + 10.0 * max(0.0, length - 40.0)

    nets_of = defaultdict(list)
    for index, points in enumerate(nets):
        for point in points:
            nets_of[point].append(index)

    def cost_around(nodes):
        return sum(net_cost(nets[index]) for index in {index for node in nodes for index in nets_of[node]})

    def fits(node, spare):
        form = forms_for(kinds[node], spare.master)
        if form is None or (1 in form[2].values() and cluster_of(spare) not in highs):
            return None
        return form

    def assign(node, spare, form):
        chosen[node] = (spare, chosen[node][1])
        forms[node] = (form[1], form[2], highs.get(cluster_of(spare)))

    free = [spare for spare in spares if spare.name not in taken and not spare.master.startswith(("SDFH", "TIE"))]
    for _ in range(rounds):
        better = False
        for node in sorted(kinds):
            before = cost_around([node])
            old_spare, old_form = chosen[node][0], forms[node]
            best = None
            for spare in free:
                form = fits(node, spare)
                if form is None:
                    continue
                assign(node, spare, form)
                gain = before - cost_around([node]) - (SUBSTITUTE_PENALTY_UM if form[0] else 0.0)
                if gain > 1e-6 and (best is None or gain > best[0]):
                    best = (gain, spare, form)
            chosen[node] = (old_spare, chosen[node][1])
            forms[node] = old_form
            if best:
                free.remove(best[1])
                free.append(old_spare)
                assign(node, best[1], best[2])
                better = True
        for first in sorted(kinds):
            for second in sorted(kinds):
                if first >= second:
                    continue
                a, b = chosen[first][0], chosen[second][0]
                form_a, form_b = fits(first, b), fits(second, a)
                if form_a is None or form_b is None:
                    continue
                before = cost_around([first, second])
                saved = (chosen[first], forms[first], chosen[second], forms[second])
                assign(first, b, form_a)
                assign(second, a, form_b)
                if before - cost_around([first, second]) > 1e-6:
                    better = True
                else:
                    chosen[first], forms[first], chosen[second], forms[second] = saved
        if not better:
            break
    for node in kinds:
        spare = chosen[node][0]
        chosen[node] = (spare, chosen[node][1])
    return chosen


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
