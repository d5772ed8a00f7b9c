#!/usr/bin/env python3
"""Spare cells of a routed level: count and kinds by cluster, their ties, and their reach.

Every point of each region (the tile's core, or the lane's two bands) must lie within --reach um
of a cluster that holds every required kind, the distance to a cluster being that to its
farthest kind. With --flops-at-registers the flops are judged at the registers alone: every
register must lie within --reach um of a cluster that holds every kind and the spare flops. Spares must still be unused unless --used lists them: inputs on a tie net and
outputs open, a flop's scan pins excepted.
"""
import argparse
import gzip
import json
import math
import re
import sys

import numpy as np

SPARE = re.compile(r"^spare_([a-z0-9]+)_(\w+?)(?:_(p?clk))?_(\d+)$")
TIE = re.compile(r"^spare_([a-z0-9]+)_tie$")
SCAN_PINS = {"SI", "SE", "QN", "CLK"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LEF
def read_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro, pin = None, None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


# DEF
def read_def(path):
    scale, rows, components, nets = None, [], {}, {}
    section, statement = None, ""
    for line in open_text(path):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("ROW "):
                words = text.split()
                rows.append((float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                             float(words[11]), float(words[12])))
            elif re.match(r"(COMPONENTS|NETS) \d+", text):
                section = text.split()[0]
            continue
        if text.startswith("END " + section):
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not match:
                raise SystemExit(f"spare_reach: unparsed component: {statement[:120]}")
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
        else:
            head = statement.split("+", 1)[0]
            match = re.match(r"\s*-\s+(\S+)\s*(.*)", head)
            if not match:
                raise SystemExit(f"spare_reach: unparsed net: {statement[:120]}")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                inst = inst.replace("\\", "")
                if inst.startswith("spare_"):
                    nets.setdefault(inst, {})[pin] = match.group(1).replace("\\", "")
        statement = ""
    if scale is None or not rows or not components:
        raise SystemExit(f"spare_reach: {path} has no UNITS, ROW or COMPONENTS")
    return scale, rows, components, nets


def row_box(rows, scale, row_height):
    x0 = min(row[0] for row in rows) / scale
    y0 = min(row[1] for row in rows) / scale
    x1 = max((row[0] + row[2] * row[4]) / scale for row in rows)
    y1 = max(row[1] for row in rows) / scale + row_height
    return x0, y0, x1, y1


# REGIONS
def regions(kind, rows, scale, components, sizes):
    x0, y0, x1, y1 = row_box(rows, scale, sizes["TAPCELL_ASAP7_75t_R"][1])
    if kind == "core":
        return {"core": (x0, y0, x1, y1)}
    tiles = [(y, sizes[master][1]) for master, _, y in components.values() if master == "kkr_tile"]
    if not tiles:
        raise SystemExit("spare_reach: no tile in the lane")
    row_bottom = min(y for y, _ in tiles)
    row_top = max(y + height for y, height in tiles)
    return {"south": (x0, y0, x1, row_bottom), "north": (x0, row_top, x1, y1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--regions", choices=["core", "bands"], required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--kinds", required=True, help="comma-separated masters each cluster must hold")
    parser.add_argument("--flop-clocks", default="clk", help="clocks whose spare flop each cluster must hold")
    parser.add_argument("--extra-clock", action="append", default=[],
                        help="CLOCK:UNIT,UNIT:UM spare flops of CLOCK within UM of each unit's registers")
    parser.add_argument("--flops-at-registers", action="store_true",
                        help="judge the spare flops' reach from the registers, not from every point")
    parser.add_argument("--used", default="", help="spares that an ECO has put to use, one name a line")
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--csv")
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes, pin_directions = read_sizes(args.lef)
    scale, rows, components, nets = read_def(args.def_path)
    used = set(open(args.used).read().split()) if args.used else set()
    failures = []

    # SPARES BY CLUSTER
    clusters, spares, ties = {}, [], {}
    for name, (master, x, y) in components.items():
        if TIE.match(name):
            ties[TIE.match(name).group(1)] = name
            continue
        match = SPARE.match(name)
        if not match:
            continue
        if master not in sizes:
            raise SystemExit(f"spare_reach: no LEF size for {master}")
        width, height = sizes[master]
        cluster, _, clock, _ = match.groups()
        centre = (x + width / 2, y + height / 2)
        kind = master + (f"@{clock}" if clock else "")
        clusters.setdefault(cluster, {}).setdefault(kind, []).append(centre)
        spares.append((name, master, cluster, centre, clock or ""))
    if not spares:
        raise SystemExit("spare_reach: no spare cells in the layout")

    # TIES AND OPEN OUTPUTS
    for name, master, cluster, _, clock in spares:
        if name in used:
            continue
        tie_net = f"spare_{cluster}_tie_lo"
        connected = nets.get(name, {})
        for pin, direction in pin_directions.get(master, {}).items():
            if pin in ("VDD", "VSS"):
                continue
            net = connected.get(pin)
            if clock and pin in SCAN_PINS:
                if net is None:
                    failures.append(f"{name}/{pin} is open")
                continue
            if direction == "INPUT" and net != tie_net:
                failures.append(f"{name}/{pin} is on {net}, not on {tie_net}")
            if direction == "OUTPUT" and net is not None:
                failures.append(f"{name}/{pin} drives {net}")
        if cluster not in ties:
            failures.append(f"cluster {cluster} has no tie cell")

    # REACH
    cells = [kind for kind in args.kinds.split(",") if kind]
    flop_kinds = [f"SDFHx1_ASAP7_75t_R@{clock}" for clock in args.flop_clocks.split(",") if clock]
    with_flops = {}
    without_flops = {}
    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in cells if kind not in kinds]
        missing_flops = [kind for kind in flop_kinds if kind not in kinds]
        if missing or (missing_flops and not args.flops_at_registers):
            failures.append(f"cluster {cluster} lacks {', '.join(missing + missing_flops)}")
        elif missing_flops:
            without_flops[cluster] = kinds
        else:
            with_flops[cluster] = kinds

    def distance_to_clusters(xs, ys, clusters_used, required):
        best = np.full(xs.shape, np.inf)
        for kinds in clusters_used.values():
            farthest = np.zeros(xs.shape)
            for kind in required:
                nearest = np.full(xs.shape, np.inf)
                for cx, cy in kinds[kind]:
                    nearest = np.minimum(nearest, np.hypot(xs - cx, ys - cy))
                farthest = np.maximum(farthest, nearest)
            best = np.minimum(best, farthest)
        return best

    reach = {}
    if args.flops_at_registers:
        area_kinds, area_clusters = cells, {**with_flops, **without_flops}
    else:
        area_kinds, area_clusters = cells + flop_kinds, with_flops
    for region, (x0, y0, x1, y1) in regions(args.regions, rows, scale, components, sizes).items():
        xs = np.arange(x0, x1 + args.step / 2, args.step)
        ys = np.arange(y0, y1 + args.step / 2, args.step)
        grid_x, grid_y = np.meshgrid(np.append(xs, x1), np.append(ys, y1))
        best = distance_to_clusters(grid_x, grid_y, area_clusters, area_kinds)
        worst = float(best.max())
        where = np.unravel_index(int(best.argmax()), best.shape)
        reach[region] = {"worst_um": round(worst, 2), "at": [round(float(grid_x[where]), 2), round(float(grid_y[where]), 2)]}
        if not math.isfinite(worst) or worst > args.reach:
            failures.append(f"{region}: a point at {reach[region]['at']} is {worst:.2f} um from a whole cluster, over {args.reach}")
    if args.flops_at_registers:
        places = [(x, y) for name, (master, x, y) in components.items()
                  if master.startswith(("SDFH", "DFF")) and not name.startswith("spare_")]
        if not places:
            failures.append("no register to judge the spare flops from")
        else:
            px = np.array([x for x, _ in places])
            py = np.array([y for _, y in places])
            best = distance_to_clusters(px, py, with_flops, cells + flop_kinds)
            worst = float(best.max())
            where = int(best.argmax())
            reach["registers"] = {"worst_um": round(worst, 2), "at": [round(float(px[where]), 2), round(float(py[where]), 2)],
                                  "clusters_without_flops": sorted(without_flops)}
            if not math.isfinite(worst) or worst > args.reach:
                failures.append(f"a register at {reach['registers']['at']} is {worst:.2f} um from a cluster with flops, over {args.reach}")

    # FLOPS NEAR UNITS
    extra = {}
    for entry in args.extra_clock:
        clock, units, limit = entry.split(":")
        flops = [centre for name, _, _, centre, flop_clock in spares if flop_clock == clock and name not in used]
        for unit in units.split(","):
            registers = [(x, y) for name, (master, x, y) in components.items()
                         if name.startswith(unit + ".") and master.startswith(("SDFH", "DFF"))]
            if not registers:
                failures.append(f"no register of {unit}")
                continue
            cx = sum(x for x, _ in registers) / len(registers)
            cy = sum(y for _, y in registers) / len(registers)
            near = sorted(math.hypot(fx - cx, fy - cy) for fx, fy in flops)
            within = [distance for distance in near if distance <= float(limit)]
            extra[f"{clock}:{unit}"] = {"flops_within": len(within), "nearest_um": round(near[0], 2) if near else None}
            if len(within) < 3:
                failures.append(f"{len(within)} spare {clock} flops within {limit} um of {unit}")

    # REPORT
    counts = {}
    for _, master, _, _, clock in spares:
        key = master + (f"@{clock}" if clock else "")
        counts[key] = counts.get(key, 0) + 1
    summary = {"spares": len(spares), "ties": len(ties), "clusters": len(clusters), "clusters_with_flops": len(with_flops),
               "used": len(used), "by_kind": dict(sorted(counts.items())), "reach": reach, "near_units": extra,
               "failures": failures}
    print(json.dumps(summary, indent=1))
    if args.json:
        json.dump(summary, open(args.json, "w"), indent=1)
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("name,master,cluster,x_um,y_um,clock\n")
            for name, master, cluster, (x, y), clock in sorted(spares):
                out.write(f"{name},{master},{cluster},{x:.3f},{y:.3f},{clock}\n")
    if failures:
        print(f"spare_reach: FAIL, {len(failures)} findings", file=sys.stderr)
        for failure in failures[:20]:
            print(f"  {failure}", file=sys.stderr)
        sys.exit(1)
    print("spare_reach: PASS")


if __name__ == "__main__":
    main()
