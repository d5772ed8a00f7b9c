#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

POSITION_NM = 1.0       # LEF and GDS coordinates that agree to this are equal
TIMING_PS = 5.0         # port figures of a model and its netlist that agree to this are equal
SDC_PS = 5.0            # port slacks of the project's and the stand-alone SDC


class Mismatch(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file() or not path.stat().st_size:
        raise Mismatch(f"no {what} {path}")
    return path.read_text()


# LEF
# Only the statements that an abstract of a block holds. Any other line is an error, so that a
# view the reader does not understand never compares equal.
LEF_SKIPPED = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|FOREIGN|CLASS|SYMMETRY|SITE|SHAPE|ANTENNA\w*)\b.*;$")


def nm(value):
    return round(float(value) * 1000.0, 3)


def read_lef(path):
    lef = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": set(), "units": None}
    pin = None
    layer = None
    block = None            # the statement group that the lines belong to
    for number, raw in enumerate(read_text(path, "LEF").splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()

        def fail(why="cannot read"):
            raise Mismatch(f"{path}:{number}: {why}: {raw.strip()}")

        if block == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                lef["units"] = int(words[2])
            elif words == ["END", "UNITS"]:
                block = None
            else:
                fail()
        elif line == "END LIBRARY":
            block = "done"
        elif words == ["UNITS"]:
            block = "units"
        elif words[0] == "MACRO" and block is None:
            lef["name"] = words[1]
            block = "macro"
        elif block == "macro":
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                lef["size"] = (nm(words[1]), nm(words[3]))
            elif words[0] == "ORIGIN":
                lef["origin"] = (nm(words[1]), nm(words[2]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = lef["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                block = "pin"
            elif words == ["OBS"]:
                block = "obs"
            elif words[0] == "END" and len(words) == 2 and words[1] == lef.get("name"):
                block = None
            elif LEF_SKIPPED.match(line):
                pass
            else:
                fail()
        elif block == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words == ["PORT"]:
                block = "port"
            elif words[0] == "END" and len(words) == 2:
                block = "macro"
            elif LEF_SKIPPED.match(line):
                pass
            else:
                fail()
        elif block == "port":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                x0, y0, x1, y1 = (nm(value) for value in words[1:])
                pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif words == ["END"]:
                block = "pin"
                layer = None
            else:
                fail()
        elif block == "obs":
            if words[0] == "LAYER":
                layer = words[1]
                lef["obstructions"].add(layer)
            elif words[0] in ("RECT", "POLYGON") and layer:
                pass
            elif words == ["END"]:
                block = "macro"
                layer = None
            else:
                fail()
        elif LEF_SKIPPED.match(line) and block is None:
            pass
        else:
            fail()
    if lef["size"] is None or not lef["pins"]:
        raise Mismatch(f"{path}: no macro with a size and pins")
    return lef


# GDS
def read_layer_map(path):
    text = read_text(path, "layer map")
    found = {}
    for layer_map in re.findall(r"layer_map\(([^)]*)\)", text):
        for entry in re.findall(r"'([^']+)'", layer_map):
            match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if not match:
                raise Mismatch(f"{path}: cannot read layer map entry '{entry}'")
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not found:
        raise Mismatch(f"{path}: no layer map")
    return found


def read_gds(path, layer_map, cell_name):
    import klayout.db as db

    if not Path(path).is_file():
        raise Mismatch(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name) if cell_name else layout.top_cell()
    if cell is None:
        raise Mismatch(f"{path}: no cell {cell_name}")
    to_nm = layout.dbu * 1000.0

    def index(name):
        if name not in layer_map:
            raise Mismatch(f"layer map has no {name}")
        return layout.find_layer(*layer_map[name])

    def box(shape):
        b = shape.bbox()
        return (round(b.left * to_nm, 3), round(b.bottom * to_nm, 3), round(b.right * to_nm, 3), round(b.top * to_nm, 3))

    gds = {"pins": [], "labels": [], "drawn": set()}
    die = index("DIEAREA")
    boxes = [box(shape) for shape in cell.shapes(die).each()] if die is not None else []
    if len(boxes) != 1:
        raise Mismatch(f"{path}: {len(boxes)} shapes on DIEAREA, not one")
    gds["die"] = boxes[0]
    metals = sorted(name for name in layer_map if re.fullmatch(r"M\d+", name))
    for metal in metals:
        pins = index(f"{metal}.PIN")
        if pins is not None:
            gds["pins"] += [(metal, box(shape)) for shape in cell.shapes(pins).each() if not shape.is_text()]
        labels = index(f"{metal}.LABEL")
        if labels is not None:
            for shape in cell.shapes(labels).each():
                if shape.is_text():
                    gds["labels"].append((metal, shape.text.string, shape.text.x * to_nm, shape.text.y * to_nm))
        drawn = index(metal)
        if drawn is not None and not cell.bbox(drawn).empty():
            gds["drawn"].add(metal)
    gds["metals"] = metals
    return gds


def close(a, b):
    return all(abs(p - q) <= POSITION_NM for p, q in zip(a, b))


def inside(x, y, rect):
    return rect[0] - POSITION_NM <= x <= rect[2] + POSITION_NM and rect[1] - POSITION_NM <= y <= rect[3] + POSITION_NM


def edge_of(rect, width, height):
    edges = []
    if rect[1] <= POSITION_NM:
        edges.append("south")
    if rect[3] >= height - POSITION_NM:
        edges.append("north")
    if rect[0] <= POSITION_NM:
        edges.append("west")
    if rect[2] >= width - POSITION_NM:
        edges.append("east")
    return edges


def compare_layout(lef, gds):
    rows = []
    problems = []
    width, height = lef["size"]
    die = gds["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    ok = close(die_size, lef["size"]) and close(die[:2], lef["origin"])
    rows.append(("die (um)", f"{width / 1000:.3f} x {height / 1000:.3f}", f"{die_size[0] / 1000:.3f} x {die_size[1] / 1000:.3f}", ok))
    if not ok:
        problems.append(f"die {die} against LEF size {lef['size']}")

    lef_names = set(lef["pins"])
    gds_names = {name for _, name, _, _ in gds["labels"]}
    ok = lef_names == gds_names
    rows.append(("pin names", str(len(lef_names)), str(len(gds_names)), ok))
    for name in sorted(lef_names - gds_names)[:10]:
        problems.append(f"pin {name} has no label in the GDS")
    for name in sorted(gds_names - lef_names)[:10]:
        problems.append(f"label {name} names no LEF pin")

    # Every GDS pin shape must be a LEF pin rectangle on the same layer, and the other way round.
    lef_shapes = [(layer, rect, name) for name, pin in lef["pins"].items() for layer, rect in pin["shapes"]]
    by_layer = defaultdict(list)
    for layer, rect, name in lef_shapes:
        by_layer[layer].append((rect, name))
    unmatched = []
    for layer, rect in gds["pins"]:
        found = next((name for other, name in by_layer.get(layer, []) if close(rect, other)), None)
        if found is None:
            unmatched.append((layer, rect))
    lef_count = Counter(layer for layer, _, _ in lef_shapes)
    gds_count = Counter(layer for layer, _ in gds["pins"])
    for layer in sorted(set(lef_count) | set(gds_count)):
        ok = lef_count[layer] == gds_count[layer] and not any(item[0] == layer for item in unmatched)
        rows.append((f"pin shapes on {layer}", str(lef_count[layer]), str(gds_count[layer]), ok))
        if not ok:
            problems.append(f"{layer}: {lef_count[layer]} LEF pin rectangles, {gds_count[layer]} GDS pin shapes")
    for layer, rect in unmatched[:10]:
        problems.append(f"GDS pin shape on {layer} at {rect} is no LEF pin rectangle")

    # Each label must lie on a shape of the pin that it names, on the label's layer.
    misplaced = []
    for layer, name, x, y in gds["labels"]:
        rects = [rect for shape_layer, rect in lef["pins"].get(name, {"shapes": []})["shapes"] if shape_layer == layer]
        on_pin = [rect for rect in rects if inside(x, y, rect)]
        on_gds = [rect for pin_layer, rect in gds["pins"] if pin_layer == layer and inside(x, y, rect)]
        if not on_pin or not on_gds:
            misplaced.append(f"label {name} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f})")
    ok = not misplaced
    rows.append(("labels on their pin's shape", str(len(gds["labels"])), str(len(gds["labels"]) - len(misplaced)), ok))
    problems += misplaced[:10]

    # Signal pins stand on an edge of the outline.
    edges = Counter()
    off_edge = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            sides = edge_of(rect, width, height)
            if not sides:
                off_edge.append(f"pin {name} on {layer} at {rect} touches no edge")
            for side in sides:
                edges[(side, layer)] += 1
    for (side, layer), count in sorted(edges.items()):
        rows.append((f"signal pins, {side} edge, {layer}", str(count), "", True))
    if off_edge:
        rows.append(("signal pins off the edges", str(len(off_edge)), "", False))
        problems += off_edge[:10]
    supply = {name: Counter(layer for layer, _ in pin["shapes"]) for name, pin in lef["pins"].items()
              if pin["use"] in ("POWER", "GROUND")}
    for name, layers in sorted(supply.items()):
        rows.append((f"supply pin {name}", ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())), "", True))

    # Obstructions: every metal that the GDS draws on, and no other, is obstructed in the LEF.
    lef_metals = {layer for layer in lef["obstructions"] if layer in gds["metals"]}
    ok = lef_metals == gds["drawn"]
    rows.append(("metals obstructed / drawn", " ".join(sorted(lef_metals, key=layer_order)) or "none",
                 " ".join(sorted(gds["drawn"], key=layer_order)) or "none", ok))
    if not ok:
        problems.append(f"obstructions on {sorted(lef_metals)}, drawing on {sorted(gds['drawn'])}")
    others = sorted(lef["obstructions"] - set(gds["metals"]))
    if others:
        rows.append(("obstructions not in the layer map, not compared", " ".join(others), "", True))
    return rows, problems


def layer_order(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


# TIMING FIGURES
# Lines of a figures file: "worst setup|hold SLACK" and
# "port NAME input|output CLOCK PERIOD SETUP_SLACK HOLD_SLACK", slacks in ps or INF.
def read_figures(path):
    figures = {"worst": {}, "ports": {}}
    for number, raw in enumerate(read_text(path, "figures").splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] == "worst" and len(words) == 3 and words[1] in ("setup", "hold"):
                figures["worst"][words[1]] = float(words[2])
                continue
            if words[0] == "port" and len(words) == 7 and words[2] in ("input", "output"):
                name, direction, clock = words[1:4]
                period, setup, hold = (float(value) for value in words[4:])
                figures["ports"][name] = (direction, clock, period, setup, hold)
                continue
        except ValueError:
            pass
        raise Mismatch(f"{path}:{number}: cannot read: {line}")
    if not figures["ports"] or set(figures["worst"]) != {"setup", "hold"}:
        raise Mismatch(f"{path}: no worst slacks or no ports")
    return figures


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


# With every port delay 0 and no uncertainty, the slacks give the port's own figures: an input's
# setup and hold times, an output's latest and earliest clock-to-output.
def port_figures(direction, period, setup, hold):
    if direction == "input":
        return {"setup": period - setup, "hold": -hold}
    return {"clock to output, max": period - setup, "clock to output, min": hold}


WORSE = {"setup": max, "hold": max, "clock to output, max": max, "clock to output, min": min}


def compare_ports(label, reference, other, tolerance, figures_of, with_worst, allowances=None):
    rows = []
    problems = []
    names = set(reference["ports"]) | set(other["ports"])
    missing = sorted(names - set(reference["ports"])) + sorted(names - set(other["ports"]))
    for name in missing[:10]:
        problems.append(f"{label}: port {name} is timed on one side only")
    groups = defaultdict(list)
    for check in ("setup", "hold") if with_worst else ():
        groups[("all paths", f"worst {check} slack")].append((reference["worst"][check], other["worst"][check], "worst"))
    for name in sorted(names - set(missing)):
        first, second = reference["ports"][name], other["ports"][name]
        if first[:2] != second[:2]:
            problems.append(f"{label}: {name} is {first[:2]} on one side and {second[:2]} on the other")
            continue
        left, right = figures_of(*first), figures_of(*second)
        for figure in left:
            a, b = left[figure], right[figure]
            if math.isinf(a) or math.isinf(b):
                if not (math.isinf(a) and math.isinf(b)):
                    problems.append(f"{label}: {name} {figure} is unconstrained on one side only")
                continue
            groups[(port_group(name), figure)].append((a, b, name))
    for (group, figure), values in sorted(groups.items()):
        worse = WORSE.get(figure, min)
        worst_reference = worse(a for a, _, _ in values)
        worst_other = worse(b for _, b, _ in values)
        difference, a, b, name = max((abs(a - b), a, b, name) for a, b, name in values)
        bound = (allowances or {}).get((label, group, figure))
        if difference <= tolerance:
            status = "ok"
        elif bound is not None and all(-tolerance <= b - a <= bound for a, b, _ in values):
            status = "allowed"
        else:
            status = "MISMATCH"
            problems.append(f"{label}: {name} {figure} {a:.2f} against {b:.2f} ps")
        rows.append((label, group, figure, len(values), worst_reference, worst_other, difference, status))
    return rows, problems


# ALLOWANCES
# Lines "LABEL PORTS FIGURE BOUND_PS": the model's figure may exceed the netlist's by up to the
# bound on every port of the group, and fall short of it by no more than the tolerance.
def read_allowances(path):
    allowances = {}
    for number, raw in enumerate(read_text(path, "allowances").splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        figure = " ".join(words[2:-1])
        try:
            bound = float(words[-1])
        except ValueError:
            bound = None
        if len(words) < 4 or bound is None or figure not in WORSE:
            raise Mismatch(f"{path}:{number}: cannot read: {line}")
        allowances[(words[0], words[1], figure)] = bound
    return allowances


def slacks(direction, clock, period, setup, hold):
    return {"setup slack": setup, "hold slack": hold}


def main():
    parser = argparse.ArgumentParser(description="Read back hand-off views and compare them with their sources.")
    parser.add_argument("--report", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="a LEF against the GDS of the same block")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--layer-map", required=True)
    layout.add_argument("--cell")
    timing = commands.add_parser("timing", help="a Liberty model's port figures against its netlist's")
    timing.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "NETLIST", "MODEL"))
    timing.add_argument("--tolerance", type=float, default=TIMING_PS)
    timing.add_argument("--allow", help="differences that are explained, each with its bound")
    sdc = commands.add_parser("sdc", help="port slacks of the stand-alone SDC against the project's SDC")
    sdc.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "PROJECT", "STANDALONE"))
    sdc.add_argument("--tolerance", type=float, default=SDC_PS)
    args = parser.parse_args()

    lines = []
    problems = []
    try:
        if args.command == "layout":
            lef = read_lef(args.lef)
            gds = read_gds(args.gds, read_layer_map(args.layer_map), args.cell or lef["name"])
            rows, problems = compare_layout(lef, gds)
            lines.append(f"{'item':<44} {'LEF':>24} {'GDS':>24}  result")
            for item, left, right, ok in rows:
                lines.append(f"{item:<44} {left:>24} {right:>24}  {'ok' if ok else 'MISMATCH'}")
            lines.append(f"positions within {POSITION_NM:g} nm")
        else:
            tolerance = args.tolerance
            if args.command == "timing":
                header = ("corner", "ports", "figure", "count", "netlist_ps", "model_ps", "max_diff_ps")
                figures_of = lambda direction, clock, period, setup, hold: port_figures(direction, period, setup, hold)
            else:
                header = ("case", "ports", "figure", "count", "project_ps", "stand_alone_ps", "max_diff_ps")
                figures_of = slacks
            lines.append(f"{header[0]:<10} {header[1]:<12} {header[2]:<22} {header[3]:>5} {header[4]:>11} "
                         f"{header[5]:>14} {header[6]:>11}  result")
            allowances = read_allowances(args.allow) if getattr(args, "allow", None) else {}
            used = set()
            for label, first, second in args.pair:
                rows, found = compare_ports(label, read_figures(first), read_figures(second), tolerance, figures_of,
                                            args.command == "sdc", allowances)
                problems += found
                for label_, group, figure, count, a, b, difference, status in rows:
                    lines.append(f"{label_:<10} {group:<12} {figure:<22} {count:>5} {a:>11.2f} {b:>14.2f} "
                                 f"{difference:>11.2f}  {status}")
                    if status == "allowed":
                        used.add((label_, group, figure))
                if not rows:
                    problems.append(f"{label}: no port figure to compare")
            lines.append(f"tolerance {tolerance:g} ps")
            for key in sorted(used):
                lines.append(f"allowed: {' '.join(key)} up to {allowances[key]:g} ps, as {args.allow} explains")
    except Mismatch as error:
        problems.append(str(error))

    lines += problems
    lines.append(f"handoff {args.command} {'FAIL' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
