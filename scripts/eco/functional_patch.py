#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))

from design import Design, Patterns, compile_cells, free_variables, simulate, supports  # noqa: E402
from liberty import read_cells, restricted_library  # noqa: E402
from patch import (BaseIndex, compare, confirm, excluded_base_nets, extract, gate_counts,  # noqa: E402
                   logic_module, map_patch, read_mapped)
from spares import (KINDS, SUBSTITUTE_PENALTY_UM, SUFFIX, check_spares, cluster_of, distance, forms_for,
                    nearest_first, read_def, read_spares, refine, relax, stand_in_first,  # noqa: E402
                    spares_in_base)
from verilog import NetlistError, read_module  # noqa: E402

GENERATOR = "scripts/eco/functional_patch.py"
MODULE = "eco_patch"
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def kit_libraries():
    folder = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lib" / "NLDM"
    paths = []
    for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
        paths += [folder / f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{date}.lib.gz" for vt in "RL"]
    paths += [folder / f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib" for vt in "RL"]
    return paths


def held_inputs(texts):
    held = {}
    for text in texts:
        name, _, value = text.partition("=")
        if value not in ("0", "1"):
            raise NetlistError(f"--hold {text}: give PORT=0 or PORT=1")
        held[name] = int(value)
    return held


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def odb_name(module, name):
    # The database keeps brackets of escaped names escaped, and bus bits of ports as they are.
    return re.sub(r"([\[\]])", r"\\\1", name) if name in module.escaped else name


class Timer:
    def __init__(self):
        self.last = time.monotonic()
        self.steps = []

    def __call__(self, step):
        now = time.monotonic()
        self.steps.append((step, now - self.last))
        self.last = now


def rename_registers(module, path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no spare assignment {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if not row["role"].startswith("register "):
            continue
        spare, register = row["spare"], row["role"].split(" ", 1)[1]
        if spare not in module.instances:
            raise NetlistError(f"{path}: spare {spare} is not in the base")
        instance = module.instances.pop(spare)
        instance.name = register
        module.instances[register] = instance
        module.order[module.order.index(spare)] = register


# ECO NETS AND PINS
def eco_connections(base, mapped, inputs, outputs, targets, added, chosen, forms, prefix):
    flops = {name: chosen[("register", name)][0] for name in added}
    port_of = {port: source for source, port in inputs.items()}
    names = {}
    created = []
    moves = []
    for net in sorted(set(mapped.driver) | set(mapped.loads)):
        kind, name, _ = mapped.driver[net]
        if kind == "cell":
            names[net] = f"{prefix}n{len(created)}"
            created.append(names[net])
        elif port_of[name][0] == "cut":
            names[net] = port_of[name][1]
        else:
            spare = flops[port_of[name][1]]
            names[net] = spare.pins.get("QN")
            if names[net] is None:
                names[net] = f"{prefix}q{len(created)}"
                created.append(names[net])
                moves.append((spare.name, "QN", None, names[net]))
    clash = sorted(set(created) & (set(base.driver) | set(base.loads)))
    if clash:
        raise NetlistError(f"new net names clash with the base: {', '.join(clash[:3])}; pick another --prefix")
    highs = {}
    for name in mapped.module.order:
        spare = chosen[("gate", name)][0]
        pins, ties, high = forms[("gate", name)]
        for pin in mapped.instance_cell(name).pins:
            if (name, pin) in mapped.pin_net:
                own = pins.get(pin, pin) if pins else pin
                moves.append((spare.name, own, spare.pins.get(own), names[mapped.pin_net[name, pin]]))
        # A pin tied to 0 stays on the cluster's tie net; a 1 is taken from the cluster's TIEHI.
        for pin, value in sorted(ties.items()):
            if value == 0:
                continue
            if high.name not in highs:
                highs[high.name] = f"{prefix}one_{high.name.split('_')[1]}"
                created.append(highs[high.name])
                moves.append((high.name, "H", high.pins.get("H"), highs[high.name]))
            moves.append((spare.name, pin, spare.pins.get(pin), highs[high.name]))
    for name in targets:
        target = names[mapped.module.canonical(outputs[name])]
        if name in added:
            moves.append((flops[name].name, "D", flops[name].pins["D"], target))
        else:
            moves.append((name, "D", base.data_net(name), target))
    return names, created, moves


REPEATERS = []


# REPEATERS
# A patch net whose far loads stand more than REPEATER_REACH_UM from its driver in all gets a spare buffer, or
# a stand-in for one, next to the driver, which takes over the loads beyond REPEATER_NEAR_UM. An x1
# spare drove 140 to 170 um of wire past the slew limit at SS.
REPEATER_REACH_UM = 100.0
REPEATER_NEAR_UM = 40.0
REPEATER_STAND_IN_UM = 30.0
# Only the x2 drives repeat: an XNOR2x1 stand-in drove two branches of 85 um each past the slew
# limit at SS in sign-off.
REPEATER_MASTERS = ("BUFx2" + SUFFIX, "OA21x2" + SUFFIX)


def add_repeaters(spares, names, chosen, ends, fixed, moves, created, prefix):
    places = {spare.name: (spare.x, spare.y) for spare in spares}
    for node, where in fixed.items():
        if node[0] == "register":
            places[node[1]] = where
    used = {chosen[node][0].name for node in chosen} | {instance for instance, pin, _, _ in moves if pin == "H"}
    highs = {cluster_of(spare): spare for spare in spares if spare.master == "TIEHIx1" + SUFFIX}
    ones = {net.rsplit("_", 1)[1]: net for _, pin, _, net in moves if pin == "H"}

    def node_place(node):
        if node in chosen:
            return chosen[node][0].x, chosen[node][0].y
        return fixed.get(node)

    added = []
    by_target = defaultdict(list)
    for index, (instance, pin, _, target) in enumerate(moves):
        by_target[target].append(index)
    # The longest nets choose first, and a spare BUFx2 counts 30 um nearer than a stand-in.
    def far_length(item):
        points = item[1]
        if points[0][0] != "gate" or node_place(points[0]) is None:
            return 0.0
        return sum(distance(node_place(point), node_place(points[0])) for point in points[1:]
                   if node_place(point) is not None)

    for net, points in sorted(ends.items(), key=lambda item: (-far_length(item), str(item[0]))):
        # A base net is joined where its wire passes, which can be far from its driver, so only
        # the patch's own nets are judged.
        if points[0][0] != "gate":
            continue
        driver_place = node_place(points[0])
        if driver_place is None:
            continue
        target = names.get(net)
        if target is None or target not in by_target:
            continue
        far = [index for index in by_target[target]
               if moves[index][1] not in ("Y", "QN", "H") and moves[index][0] in places
               and distance(places[moves[index][0]], driver_place) > REPEATER_NEAR_UM]
        if not far or sum(distance(places[moves[index][0]], driver_place) for index in far) <= REPEATER_REACH_UM:
            continue
        options = []
        for spare in spares:
            if spare.name in used or spare.master.startswith(("SDFH", "TIE")):
                continue
            if spare.master not in REPEATER_MASTERS:
                continue
            form = forms_for("BUFx2" + SUFFIX, spare.master)
            if form is None or (1 in form[2].values() and cluster_of(spare) not in highs):
                continue
            options.append((distance((spare.x, spare.y), driver_place) + (REPEATER_STAND_IN_UM if form[0] else 0.0),
                            spare.name, spare, form))
        if not options:
            raise NetlistError(f"no spare left to repeat net {target}")
        _, _, spare, (_, pins, ties) = min(options)
        used.add(spare.name)
        repeated = f"{prefix}r{len(added)}"
        created.append(repeated)
        own = pins["A"] if pins else "A"
        moves.append((spare.name, own, spare.pins.get(own), target))
        moves.append((spare.name, "Y", spare.pins.get("Y"), repeated))
        for pin, value in sorted(ties.items()):
            if value == 0:
                continue
            cluster = cluster_of(spare)
            if cluster not in ones:
                ones[cluster] = f"{prefix}one_{cluster}"
                created.append(ones[cluster])
                moves.append((highs[cluster].name, "H", highs[cluster].pins.get("H"), ones[cluster]))
            moves.append((spare.name, pin, spare.pins.get(pin), ones[cluster]))
        for index in far:
            instance, pin, old, _ = moves[index]
            moves[index] = (instance, pin, old, repeated)
        added.append((spare, target, repeated, len(far), ties))
    return added


def assign_spares(base, mapped, inputs, outputs, added, clocks, spares, places):
    # Each gate is wanted at the mean place of what it connects to, with the drivers of the cut
    # nets and the changed registers held where they stand. New registers take their spare flops
    # first, and the gates are placed again around them.
    fixed = {}
    links = defaultdict(list)
    port_node = {}
    for source, port in inputs.items():
        if source[0] == "cut":
            kind, name, _ = base.driver[source[1]]
            node = ("cut", source[1])
            fixed[node] = places[("port", name)] if kind == "port" else places[name]
        else:
            node = ("register", source[1])
        port_node[port] = node
    for name, port in outputs.items():
        node = ("register", name)
        if name not in added:
            fixed[node] = places[name]
        port_node[port] = node
    ends = defaultdict(list)
    for net, (kind, name, _) in mapped.driver.items():
        ends[net].append(port_node[name] if kind == "port" else ("gate", name))
    for net, loads in mapped.loads.items():
        for name, pin in loads:
            ends[net].append(port_node[pin] if name is None else ("gate", name))
    for points in ends.values():
        for point in points:
            links[point].extend(other for other in points if other != point)
    gates = [("gate", name) for name in mapped.module.order]
    registers = [("register", name) for name in added]
    where = relax(gates + registers, links, fixed)

    # FLOPS
    chosen = {}
    flop_kind = [spare for spare in spares if spare.master.startswith("SDFH")]
    for clock in sorted(set(clocks.values())):
        wanted = {node: where[node] for node in registers if clocks[node[1]] == clock}
        free = [spare for spare in flop_kind if spare.clock == clock]
        chosen.update(nearest_first(wanted, free, f"flops on {clock}"))
    for node in registers:
        fixed[node] = (chosen[node][0].x, chosen[node][0].y)

    # GATES AND TIES
    where = relax(gates, links, fixed)
    wanted = {node: (mapped.module.instances[node[1]].cell, where[node]) for node in gates}
    used = {chosen[node][0].name for node in registers}
    forms = {}
    logic_spares = [spare for spare in spares if not spare.master.startswith("SDFH")]
    chosen.update(stand_in_first(wanted, logic_spares, used, forms))
    # The gates in front of clk registers sit on paths of one clk period and keep the nearest-first
    # places; only the pclk logic, with ten times the period, is moved for shorter wire.
    fast = set()
    stack = [mapped.module.canonical(outputs[name]) for name in outputs if clocks.get(name) == "clk"]
    while stack:
        net = stack.pop()
        kind, name, _ = mapped.driver[net]
        if kind != "cell" or ("gate", name) in fast:
            continue
        fast.add(("gate", name))
        stack += [mapped.pin_net[name, pin] for pin in mapped.instance_cell(name).pins
                  if (name, pin) in mapped.pin_net and mapped.pin_net[name, pin] != net]
    kinds = {node: wanted[node][0] for node in gates
             if mapped.instance_cell(node[1]).kind != "tie" and node not in fast}
    fixed.update({node: (chosen[node][0].x, chosen[node][0].y) for node in registers})
    fixed.update({node: (chosen[node][0].x, chosen[node][0].y) for node in fast})
    refine([points for points in ends.values()], kinds, chosen, forms, logic_spares, fixed)
    for node, (spare, _) in list(chosen.items()):
        if node in kinds:
            chosen[node] = (spare, abs(where[node][0] - spare.x) + abs(where[node][1] - spare.y))
    return chosen, forms, ends, fixed


# OUTPUT FILES
def constant_or_name(net):
    return net if net.startswith("1'b") else verilog_name(net)


def write_patch_verilog(path, mapped, names, chosen, forms, moves, repeaters, spare_list, module_name):
    # The spares as the pin moves leave them: each spare of the patch with the nets that its pins
    # join, and the pins that stay on the cluster's tie at 0.
    inputs = sorted({names[net] for net, (kind, _, _) in mapped.driver.items() if kind == "port"})
    outputs = sorted({names[mapped.module.canonical(bit)] for bit in mapped.module.port_bits("output")} - set(inputs))
    flops = {chosen[node][0].name for node in chosen if node[0] == "register"}
    pins_of = defaultdict(dict)
    for instance, pin, _, net in moves:
        if instance.startswith("spare_") and instance not in flops:
            pins_of[instance][pin] = net
    masters = {spare.name: spare.master for spare in spare_list}
    tied = [(chosen[node][0], forms[node][1]) for node in chosen if node[0] == "gate"]
    tied += [(spare, ties) for spare, _, _, _, ties in repeaters]
    for spare, ties in tied:
        for pin, value in ties.items():
            if value == 0:
                pins_of[spare.name][pin] = "1'b0"
    wires = sorted({net for pins in pins_of.values() for net in pins.values() if not net.startswith("1'b")}
                   - set(inputs) - set(outputs))
    lines = [f"// Generated by {GENERATOR}: the patch on spare cells, each instance named after its spare",
             f"module {module_name} (",
             "    " + ",\n    ".join(verilog_name(name) for name in inputs + outputs) + ");"]
    lines += [f"  input {verilog_name(name)};" for name in inputs]
    lines += [f"  output {verilog_name(name)};" for name in outputs]
    lines += [f"  wire {verilog_name(name)};" for name in wires]
    for instance in sorted(pins_of):
        master = masters[instance]
        text = ", ".join(f".{pin}({constant_or_name(net)})" for pin, net in sorted(pins_of[instance].items()))
        lines.append(f"  {master} {verilog_name(instance)} ({text});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_assignment(path, rows):
    with Path(path).open("w", newline="") as handle:
        handle.write(f"# Generated by {GENERATOR}\n")
        writer = csv.writer(handle)
        writer.writerow(["spare", "master", "role", "pins", "distance_um"])
        writer.writerows(rows)


def write_connections(path, base, created, moves):
    lines = [f"# Generated by {GENERATOR}: pin moves of the functional patch, for the layout database",
             "set block [ord::get_db_block]",
             "",
             "proc move_pin {instance pin from to} {",
             "    set inst [$::block findInst $instance]",
             "    if {$inst == \"NULL\"} { error \"no instance $instance\" }",
             "    set iterm [$inst findITerm $pin]",
             "    if {$iterm == \"NULL\"} { error \"no pin $instance/$pin\" }",
             "    set net [$iterm getNet]",
             "    set now [expr {$net == \"NULL\" ? \"\" : [$net getName]}]",
             "    if {$now ne $from} { error \"$instance/$pin is on '$now', expected '$from'\" }",
             "    set target [$::block findNet $to]",
             "    if {$target == \"NULL\"} { error \"no net $to\" }",
             "    # Spares and their tie nets are dont_touch, which refuses pin changes, so the",
             "    # setting is lifted for the move and put back.",
             "    set held [list $inst [$inst isDoNotTouch] $target [$target isDoNotTouch]]",
             "    if {$net != \"NULL\"} { lappend held $net [$net isDoNotTouch] }",
             "    foreach {object setting} $held { $object setDoNotTouch 0 }",
             "    if {$net != \"NULL\"} { $iterm disconnect }",
             "    $iterm connect $target",
             "    foreach {object setting} $held { $object setDoNotTouch $setting }",
             "}",
             "",
             "proc new_net {name} {",
             "    if {[$::block findNet $name] != \"NULL\"} { error \"net $name exists\" }",
             "    odb::dbNet_create $::block $name",
             "}",
             ""]
    if created:
        lines.append("# NEW NETS")
        lines += [f"new_net {{{net}}}" for net in created]
        lines.append("")
    if moves:
        lines.append("# PIN MOVES")
        for instance, pin, old, new in moves:
            old_text = odb_name(base.module, old) if old else ""
            lines.append(f"move_pin {{{odb_name(base.module, instance)}}} {pin} {{{old_text}}} "
                         f"{{{odb_name(base.module, new)}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def table(headers, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in rows]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in rows]
    return text + [rule, ""]


# STEPS
def read_inputs(args):
    base_module = read_module(args.base, args.top, physical=args.physical)
    new_module = read_module(args.new, args.top, physical=args.physical)
    if args.renames:
        rename_registers(base_module, args.renames)
    macros = {}
    for text in args.macro:
        name, _, path = text.partition("=")
        macros[name] = read_module(path, name, ports_only=True)
    spares = read_spares(args.spares) if args.spares else []
    wanted = {instance.cell for module in (base_module, new_module) for instance in module.instances.values()}
    cells = read_cells(args.liberty, wanted | {kind + SUFFIX for kind in KINDS})
    missing = sorted(wanted - set(cells) - set(macros))
    if missing:
        raise NetlistError(f"no Liberty cell or block for {', '.join(missing)}")
    held = held_inputs(args.hold)
    base = Design(base_module, cells, macros, held, "base")
    new = Design(new_module, cells, macros, held, "new design")
    if args.spares_in_base:
        spares = spares_in_base(base, {})
    kinds = sorted({spare.master for spare in spares}) if spares else [kind + SUFFIX for kind in KINDS]
    if args.spare_pattern:
        spares = [spare for spare in spares if re.match(args.spare_pattern, spare.name)]
    return base, new, cells, spares, kinds


def find_patch(args, base, new, cells):
    compiled = compile_cells(cells)
    patterns = Patterns(args.words, args.seed)
    base_values = simulate(base, patterns, compiled)
    new_values = simulate(new, patterns, compiled)
    numbers = {}
    base_support = supports(base, numbers)
    new_support = supports(new, numbers)
    base_variables = {variable for _, variable in free_variables(base)}
    only_new = 0
    for variable, number in numbers.items():
        if variable not in base_variables and not variable.startswith("clock_gate:"):
            only_new |= 1 << number
    added, changed, suspects, removed, clocks, problems, clock_nets = compare(
        base, new, base_values, new_values, base_support, new_support, only_new, set(args.scan_pins.split(",")))
    if problems:
        raise NetlistError("the change is not a data change of registers:\n  " + "\n  ".join(problems))
    targets = sorted(changed) + added
    index = BaseIndex(base, base_values, base_support, excluded_base_nets(base, clock_nets), args.min_weight)
    nodes = extract(new, index, new_values, new_support, targets, set(added))
    return SimpleNamespace(added=added, changed=changed, suspects=suspects, removed=removed, clocks=clocks,
                           targets=targets, nodes=nodes)


def map_onto_spares(args, out, new, cells, kinds, found):
    logic, inputs, outputs = logic_module(new, found.nodes, found.targets, MODULE)
    (out / "patch_logic.v").write_text(f"// Generated by {GENERATOR}: patch logic before mapping\n" + logic)
    library = out / "spare_kinds.lib"
    # The mapper fails without a buffer in its library, so BUFx2 is in it even where no spare
    # buffer is listed. Flops and ties stay out, the ties come from the constant mapping.
    gates = {kind for kind in kinds if cells[kind].kind == "logic"} | {"BUFx2" + SUFFIX}
    restricted_library(args.liberty, sorted(gates), library)
    map_patch(out / "patch_logic.v", library, out / "patch_mapped.v", MODULE, kinds, out / "yosys.log")
    return read_mapped(out / "patch_mapped.v", MODULE, cells), inputs, outputs


def place_on_spares(args, base, mapped, inputs, outputs, spares, found):
    check_spares(spares, base, {})
    anchors = set(found.changed)
    ports = set()
    for source in inputs:
        if source[0] == "cut":
            kind, name, _ = base.driver[source[1]]
            (ports if kind == "port" else anchors).add(name)
    unplaced = {spare.name for spare in spares if spare.x is None}
    places = read_def(args.def_file, anchors | unplaced, ports)
    for spare in spares:
        if spare.name in unplaced:
            spare.x, spare.y = places[spare.name]
    chosen, forms, ends, fixed = assign_spares(base, mapped, inputs, outputs, found.added, found.clocks, spares,
                                               places)
    names, created, moves = eco_connections(base, mapped, inputs, outputs, found.targets, set(found.added),
                                            chosen, forms, args.prefix)
    repeaters = add_repeaters(spares, names, chosen, ends, fixed, moves, created, args.prefix)
    rows = []
    for name in found.added:
        spare, length = chosen[("register", name)]
        pins = [f"{pin}={net}" for instance, pin, _, net in moves if instance == spare.name]
        if spare.pins.get("QN"):
            pins.append(f"QN={spare.pins['QN']}")
        rows.append([spare.name, spare.master, f"register {name}", ";".join(sorted(pins)), f"{length:.1f}"])
    for node in sorted((node for node in chosen if node[0] == "gate"), key=lambda node: chosen[node][0].name):
        spare, length = chosen[node]
        cell = mapped.instance_cell(node[1])
        pins = ";".join(sorted(f"{pin}={net}" for instance, pin, _, net in moves if instance == spare.name))
        role = "constant" if cell.kind == "tie" else "gate"
        if forms[node][0]:
            role = f"{cell.name[:-len(SUFFIX)]} on {spare.master[:-len(SUFFIX)]}"
        rows.append([spare.name, spare.master, role, pins, f"{length:.1f}"])
    for spare, target, repeated, loads, _ in repeaters:
        pins = ";".join(sorted(f"{pin}={net}" for instance, pin, _, net in moves if instance == spare.name))
        rows.append([spare.name, spare.master, f"repeater of {target} for {loads} loads", pins, "0.0"])
    REPEATERS[:] = repeaters
    listed = {row[0] for row in rows}
    for instance, pin, _, net in moves:
        if pin == "H" and instance.endswith("_TIEHIx1_0") and instance not in listed:
            rows.append([instance, "TIEHIx1" + SUFFIX, "constant 1 for stand-ins", f"H={net}", "0.0"])
    return names, chosen, forms, created, moves, rows


def generate(args):
    timer = Timer()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("patch.v", "patch_mapped.v", "spare_assignment.csv", "patch_connections.tcl", "patch_report.rst"):
        (out / name).unlink(missing_ok=True)
    base, new, cells, spares, kinds = read_inputs(args)
    timer("read")

    found = find_patch(args, base, new, cells)
    timer("first run")
    if found.targets and not spares and not args.map_only:
        raise NetlistError("the patch is not empty and no spares are given (--spares or --spares-in-base)")

    mapped, inputs, outputs = None, {}, {}
    if found.targets:
        mapped, inputs, outputs = map_onto_spares(args, out, new, cells, kinds, found)
        timer("mapping")

    failures = confirm(base, new, found.nodes, found.changed, mapped, inputs, outputs,
                       Patterns(args.confirm_words, args.seed + 1), cells)
    timer("second run")
    if failures:
        raise NetlistError(f"second run with {args.confirm_words * 64} patterns fails:\n  " + "\n  ".join(failures[:20]))

    rows, created, moves = [], [], []
    if found.targets and spares:
        names, chosen, forms, created, moves, rows = place_on_spares(args, base, mapped, inputs, outputs, spares,
                                                                     found)
        write_patch_verilog(out / "patch.v", mapped, names, chosen, forms, moves, REPEATERS, spares, MODULE)
        timer("assignment")
    elif not found.targets:
        (out / "patch.v").write_text(f"// Generated by {GENERATOR}: the functional patch is empty\n"
                                     f"module {MODULE} ();\nendmodule\n")
    if spares or not found.targets:
        write_assignment(out / "spare_assignment.csv", rows)
        write_connections(out / "patch_connections.tcl", base, created, moves)
    counts = gate_counts(mapped) if mapped else Counter()
    write_report(out / "patch_report.rst", args, base, new, found, counts, rows, moves, timer)
    return found, counts, rows


def write_report(path, args, base, new, found, counts, rows, moves, timer):
    timer("outputs")
    text = [f".. Generated by {GENERATOR}", "", "Functional patch", "================", "",
            f"Base ``{args.base}`` ({len(base.module.instances)} instances, {len(base.registers)} registers) "
            f"and new design ``{args.new}`` ({len(new.module.instances)} instances, {len(new.registers)} registers), "
            f"{args.words * 64} random patterns, checked again on {args.confirm_words * 64} others. "
            "Random patterns find the patch, they prove nothing: the patched netlist still has to pass "
            "the equivalence check.", ""]
    text += ["Changed registers", "-----------------", ""]
    register_rows = [[name, "new", "clock " + clock] for name, clock in
                     ((name, found.clocks[name]) for name in found.added)]
    for name, reason in sorted(found.changed.items()):
        kind, driver, _ = base.driver[base.data_net(name)]
        late = kind == "cell" and base.instance_cell(driver).name.startswith("HB")
        change = "data differs" if reason == "data" else "reads a new register"
        register_rows.append([name, change, f"old data behind hold buffer {driver}" if late else ""])
    text += table(["register", "change", "note"], register_rows) if register_rows else ["None.", ""]
    cuts = sorted({(node[1], node[2]) for node in found.nodes.values() if node[0] == "cut"})
    text += ["Cut points", "----------", ""]
    text += table(["base net", "polarity"], [[net, "inverted" if inverted else "same"] for net, inverted in cuts]) \
        if cuts else ["None.", ""]
    text += ["Patch gates", "-----------", ""]
    text += table(["kind", "count"], sorted(counts.items())) if counts else ["None.", ""]
    if rows:
        text += ["Spares", "------", ""]
        text += table(["spare", "master", "role", "distance (um)"], [[row[0], row[1], row[2], row[4]] for row in rows])
        text += [f"{len(moves)} pin moves in ``patch_connections.tcl``.", ""]
    if found.suspects:
        text += ["These registers read other signals in the new design but show no difference on the "
                 "patterns, so they are left as they are. The equivalence check decides them.", ""]
        text += table(["register"], [[name] for name in found.suspects])
    if found.removed:
        text += [f"{len(found.removed)} registers of the base are not in the new design and stay as they are "
                 f"(for example {found.removed[0]}).", ""]
    text += ["Run times", "---------", ""]
    text += table(["step", "seconds"], [[step, f"{seconds:.1f}"] for step, seconds in timer.steps])
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a metal-only ECO on spare cells.")
    parser.add_argument("--base", required=True, help="netlist of the laid-out design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", default="kkr_lane")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=VERILOG",
                        help="block whose ports the file declares")
    parser.add_argument("--liberty", action="append", type=Path, help="Liberty files (default: the kit's SS set)")
    parser.add_argument("--hold", action="append", default=None, metavar="PORT=VALUE")
    parser.add_argument("--scan-pins", default="scan_in,scan_en", help="block pins left out of the comparison")
    parser.add_argument("--spares", help="spare list (name,master,x_um,y_um,clock)")
    parser.add_argument("--spares-in-base", action="store_true",
                        help="take every spare_* instance of the base, placed as the DEF says")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, for locations")
    parser.add_argument("--map-only", action="store_true", help="stop after mapping, without spares")
    parser.add_argument("--physical", default="FILLER|TAPCELL|DECAP",
                        help="cells without pins that the netlists may hold (regular expression)")
    parser.add_argument("--renames", help="spare assignment of an applied patch, to name its new registers")
    parser.add_argument("--spare-pattern", help="only spares whose names match this regular expression")
    parser.add_argument("--out", required=True)
    parser.add_argument("--words", type=int, default=256, help="64-pattern words of the first run")
    parser.add_argument("--confirm-words", type=int, default=1024, help="words of the second run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-weight", type=int, default=4,
                        help="fewest ones (or zeros) of a net taken as a cut point")
    parser.add_argument("--prefix", default="eco_", help="prefix of new net names")
    args = parser.parse_args()
    args.liberty = args.liberty or kit_libraries()
    args.hold = args.hold or ["scan_en=0"]
    if (args.spares or args.spares_in_base) and not args.def_file:
        parser.error("spares need --def")
    if args.spares and args.spares_in_base:
        parser.error("give --spares or --spares-in-base")
    try:
        found, counts, rows = generate(args)
    except NetlistError as error:
        sys.exit(f"functional_patch: {error}")
    cuts = len({node[1] for node in found.nodes.values() if node[0] == "cut"})
    print(f"{len(found.changed)} changed and {len(found.added)} new registers, {cuts} cut points, "
          f"{sum(counts.values())} patch gates, {len(rows)} spares used; see {args.out}/patch_report.rst")


if __name__ == "__main__":
    main()
