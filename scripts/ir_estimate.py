#!/usr/bin/env python3
"""Static IR drop of the lane's top grid (M6 landings up to the M9 bumps) before placement.

The grid is read from flow/lane/settings.tcl and flow/lane/m7_landings.tcl, the
tile's outline and M6 supply pins from its LEF. Every strap is a chain of
resistors between its crossings, every crossing of adjacent layers a via array,
and every bump an ideal source at points spread over its landing pad. The tiles
draw their power at their M7 landings, the top's own cells at the band's M6/M7
crossings. Exit status 1 when either rail drops more than the limit.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

# Ohms a square, from the platform's setRC.tcl (ohms a um times the layer's
# minimum width). M8 and M9 have no value there and take M7's, which is above
# the extraction rules' figures for them.
SHEET = {"M6": 11.8619 * 0.032, "M7": 12.5311 * 0.032, "M8": 12.5311 * 0.032, "M9": 12.5311 * 0.032}
# Ohms a cut, from the same file.
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
CUT_SIZE = {"V6": 0.032, "V7": 0.032, "V8": 0.040}
ENCLOSURE = 0.02


def read_tcl_settings(path):
    """Reads the 'set NAME VALUE' lines of a settings file. A braced value may run over several
    lines; it is read up to its balancing brace. A flat braced list becomes a list (of floats
    where every item is a number); a nested one stays as its text, since no figure here uses it."""
    values = {}
    lines = Path(path).read_text().splitlines()
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        text = line.split(";#")[0].strip()
        if not text or text.startswith("#"):
            continue
        start = number
        while text.count("{") > text.count("}"):
            if number >= len(lines):
                sys.exit(f"{path}:{start}: no closing brace for '{line.strip()}'")
            text += " " + lines[number].split(";#")[0].strip()
            number += 1
        match = re.fullmatch(r"set\s+(\w+)\s+(\{.*\}|\S+)", text, re.S)
        if not match:
            sys.exit(f"{path}:{start}: cannot read '{line.strip()}'")
        name, value = match.groups()
        if value.startswith("{"):
            inner = value[1:-1]
            if "{" in inner or "}" in inner:
                values[name] = inner
                continue
            items = inner.split()
            try:
                values[name] = [float(item) for item in items]
            except ValueError:
                values[name] = items
        else:
            try:
                values[name] = float(value)
            except ValueError:
                values[name] = value
    return values


def read_tile_lef(path, master):
    text = Path(path).read_text()
    body = re.search(rf"MACRO\s+{master}\b(.*?)END\s+{master}\b", text, re.S)
    if not body:
        sys.exit(f"{path}: no MACRO {master}")
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"{path}: {master} has no SIZE")
    straps = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"PIN\s+{net}\b(.*?)END\s+{net}\b", body, re.S)
        if not pin:
            sys.exit(f"{path}: {master} has no pin {net}")
        rects, layer = [], None
        for token in re.finditer(r"LAYER\s+(\w+)|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(1)):
            if token.group(1):
                layer = token.group(1)
            elif layer == "M6":
                rects.append(tuple(float(token.group(i)) for i in range(2, 6)))
        if not rects:
            sys.exit(f"{path}: {master} pin {net} has no M6 strap")
        straps[net] = rects
    return float(size.group(1)), float(size.group(2)), straps


def cuts(size, width_a, width_b, pitch):
    across = max(1, int((width_a - 2 * ENCLOSURE - size) / pitch) + 1)
    along = max(1, int((width_b - 2 * ENCLOSURE - size) / pitch) + 1)
    return across * along


class Mesh:
    def __init__(self):
        self.index = {}
        self.edges = []  # (a, b, conductance)
        self.on_strap = defaultdict(list)  # strap key -> [(position along, node)]

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def via(self, key_low, key_high, ohms):
        self.edges.append((self.node(key_low), self.node(key_high), 1.0 / ohms))

    def mark(self, strap, along, key):
        self.on_strap[strap].append((along, self.node(key)))

    def close_straps(self, widths):
        for strap, points in self.on_strap.items():
            layer = strap[0]
            points = sorted(set(points))
            for (a_pos, a), (b_pos, b) in zip(points, points[1:]):
                if a == b:
                    continue
                length = max(b_pos - a_pos, 1e-3)
                self.edges.append((a, b, widths[strap] / (SHEET[layer] * length)))


def solve(size, edges, fixed, sinks, tolerance=1e-10):
    """Node voltages (drop below the bumps, in volts) for sink currents in amperes."""
    a = np.array([e[0] for e in edges])
    b = np.array([e[1] for e in edges])
    g = np.array([e[2] for e in edges])
    is_fixed = np.zeros(size, bool)
    is_fixed[list(fixed)] = True

    # every sink must reach a bump
    neighbours = defaultdict(list)
    for x, y in zip(a, b):
        neighbours[x].append(y)
        neighbours[y].append(x)
    seen, stack = set(fixed), list(fixed)
    while stack:
        for other in neighbours[stack.pop()]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    lost = [node for node in sinks if node not in seen]
    if lost:
        sys.exit(f"{len(lost)} sinks have no path to a bump")

    current = np.zeros(size)
    for node, amps in sinks.items():
        current[node] += amps
    diagonal = np.bincount(a, g, size) + np.bincount(b, g, size)

    def apply(v):
        flow = g * (v[a] - v[b])
        out = np.bincount(a, flow, size) - np.bincount(b, flow, size)
        out[is_fixed] = 0.0
        return out

    free = ~is_fixed & (diagonal > 0)
    precondition = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    rhs = np.where(free, current, 0.0)
    v = np.zeros(size)
    r = rhs - apply(v)
    z = precondition * r
    p = z.copy()
    rz = r @ z
    limit = tolerance * np.linalg.norm(rhs)
    for _ in range(20 * size):
        if np.linalg.norm(r) <= limit:
            return v
        q = apply(p)
        step = rz / (p @ q)
        v += step * p
        r -= step * q
        z = precondition * r
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    sys.exit("the solver did not converge")


def build(rail, s, landings, tile_width, tile_height, tile_straps, tile_mw, top_mw, volts):
    mesh = Mesh()
    widths = {}
    margin = s["core_margin"]
    die_w, die_h = s["die_width"], s["die_height"]
    count = int(s["tile_count"])
    pitch = landings["m7_tile_pitch"]
    grid_x = s["tile_grid_x"]
    x0 = math.floor((die_w - (count - 1) * pitch - tile_width) / 2 / grid_x + 1e-9) * grid_x
    y0 = s["south_band"]
    tiles = [(x0 + t * pitch, y0) for t in range(count)]
    low, high = margin, die_h - margin

    # M7 over the whole core, on the landing pattern
    offset = landings["m7_vdd_offset" if rail == "VDD" else "m7_vss_offset"]
    step7 = landings["m7_pitch"]
    start = x0 + offset - math.floor((x0 + offset - margin) / step7) * step7
    m7 = [x for x in np.arange(start, die_w - margin, step7)]
    w7 = landings["m7_width"]

    # M8 pairs across the core
    w8, s8, p8 = s["m8_strap_width"], s["m8_strap_spacing"], s["m8_strap_pitch"]
    first8 = margin + s["m8_strap_offset"] + w8 / 2 + (0 if rail == "VDD" else w8 + s8)
    m8 = [y for y in np.arange(first8, die_h - margin - w8 / 2, p8)]

    # M9 groups under the bump columns
    w9, s9, pairs = s["m9_strap_width"], s["m9_strap_spacing"], int(s["m9_strap_pairs"])
    group = pairs * 2 * (w9 + s9) - s9
    bump = s["bump_pitch"]
    columns = [bump / 2 + i * bump for i in range(int(round(die_w / bump)))]
    m9 = []
    for centre in columns:
        for k in range(pairs):
            x = centre - group / 2 + w9 / 2 + k * 2 * (w9 + s9) + (0 if rail == "VDD" else w9 + s9)
            m9.append(x)

    # M6 in the bands
    w6, p6 = s["m6_strap_width"], s["m6_strap_pitch"]
    tile_low, tile_high = y0 - s["tile_halo"], y0 + tile_height + s["tile_halo"]
    first6 = margin + s["m6_strap_offset"] + w6 / 2 + (0 if rail == "VDD" else w6 + s["m6_strap_spacing"])
    band6 = [y for y in np.arange(first6, die_h - margin, p6) if y < tile_low or y > tile_high]

    v6 = CUT["V6"] / cuts(CUT_SIZE["V6"], w7, w6, s["cut_pitch_m6_m7"])
    v7 = CUT["V7"] / cuts(CUT_SIZE["V7"], w7, w8, s["cut_pitch_m7_m8"])
    v8 = CUT["V8"] / cuts(CUT_SIZE["V8"], w8, w9, s["cut_pitch_m8_m9"])

    for x in m9:
        widths[("M9", x)] = w9
        for y in m8:
            mesh.via(("M8", x, y), ("M9", x, y), v8)
            mesh.mark(("M9", x), y, ("M9", x, y))
            mesh.mark(("M8", y), x, ("M8", x, y))
    for y in m8:
        widths[("M8", y)] = w8
        for x in m7:
            mesh.via(("M7", x, y), ("M8", x, y), v7)
            mesh.mark(("M8", y), x, ("M8", x, y))
            mesh.mark(("M7", x), y, ("M7", x, y))
    for x in m7:
        widths[("M7", x)] = w7

    # tile landings
    sinks = {}
    tile_amps = tile_mw * 1e-3 / volts
    landing_nodes = []
    for t, (tx, ty) in enumerate(tiles):
        nodes = []
        for (rx0, ry0, rx1, ry1) in tile_straps[rail]:
            y = ty + (ry0 + ry1) / 2
            width6 = ry1 - ry0
            via6 = CUT["V6"] / cuts(CUT_SIZE["V6"], w7, width6, s["cut_pitch_m6_m7"])
            for x in m7:
                if tx + rx0 + w7 / 2 <= x <= tx + rx1 - w7 / 2:
                    key = ("M6tile", t, x, y)
                    mesh.via(("M7", x, y), key, via6)
                    mesh.mark(("M7", x), y, ("M7", x, y))
                    nodes.append(mesh.node(key))
        if not nodes:
            sys.exit(f"tile {t}: no M7 strap lands on its {rail} pins")
        for node in nodes:
            sinks[node] = tile_amps / len(nodes)
        landing_nodes += [(node, t) for node in nodes]

    # the top's own cells, spread over the band crossings
    band_nodes = []
    for y in band6:
        widths[("M6", y)] = w6
        for x in m7:
            mesh.via(("M7", x, y), ("M6", x, y), v6)
            mesh.mark(("M7", x), y, ("M7", x, y))
            mesh.mark(("M6", y), x, ("M6", x, y))
            band_nodes.append(mesh.node(("M6", x, y)))
    for node in band_nodes:
        sinks[node] = sinks.get(node, 0.0) + top_mw * 1e-3 / volts / len(band_nodes)

    # bumps: feed points over each pad, on this rail's M9 straps
    pad = s["bump_pad"]
    fixed, feeds, bumps = set(), [], 0
    rows = [bump / 2 + j * bump for j in range(int(round(die_h / bump)))]
    for i, xc in enumerate(columns):
        for j, yc in enumerate(rows):
            if ("VDD" if (i + j) % 2 == 0 else "VSS") != rail:
                continue
            bumps += 1
            under = [x for x in m9 if abs(x - xc) + w9 / 2 <= pad / 2]
            if not under:
                sys.exit(f"bump at ({xc}, {yc}) covers no {rail} M9 strap")
            for x in under:
                for fraction in (-0.375, -0.125, 0.125, 0.375):
                    y = yc + fraction * pad
                    mesh.mark(("M9", x), y, ("M9", x, y))
                    fixed.add(mesh.node(("M9", x, y)))
                    feeds.append((round(x, 3), round(y, 3)))
    mesh.close_straps(widths)

    detail = {"tiles": tiles, "m7": len(m7), "m8": len(m8), "m9": len(m9), "band_m6": len(band6),
              "landings_per_tile": len(landing_nodes) // count, "feeds": feeds, "bumps": bumps,
              "via_ohms": {"V6": v6, "V7": v7, "V8": v8}}
    return mesh, fixed, sinks, landing_nodes, band_nodes, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="flow/lane/settings.tcl")
    parser.add_argument("--landings", default="flow/lane/m7_landings.tcl")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-mw", type=float, default=20.0, help="virus power of one tile")
    parser.add_argument("--top-mw", type=float, default=12.3, help="virus power of the top's own cells")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--sources", help="write the feed points as a TOML [power] table here")
    args = parser.parse_args()

    settings = read_tcl_settings(args.settings)
    landings = read_tcl_settings(args.landings)
    tile_width, tile_height, tile_straps = read_tile_lef(args.tile_lef, settings["tile_master"])
    channel = landings["m7_tile_pitch"] - tile_width
    if not settings["tile_channel_min"] <= channel <= settings["tile_channel_max"]:
        sys.exit(f"a tile {tile_width} um wide leaves a channel of {channel:.3f} um at the landing pitch")

    figures, failed, feeds = {}, False, {}
    for rail in ("VDD", "VSS"):
        mesh, fixed, sinks, landing_nodes, band_nodes, detail = build(
            rail, settings, landings, tile_width, tile_height, tile_straps, args.tile_mw, args.top_mw, args.volts)
        drop = solve(len(mesh.index), mesh.edges, fixed, sinks)
        keys = {node: key for key, node in mesh.index.items()}
        worst = max(sinks, key=lambda node: drop[node])
        worst_tile = max(node for node, _ in landing_nodes if drop[node] == max(drop[n] for n, _ in landing_nodes))
        worst_band = max(band_nodes, key=lambda node: drop[node]) if band_nodes else None
        pct = 100 * drop[worst] / args.volts
        feeds[rail] = detail["feeds"]
        figures[rail] = {
            "worst_mv": round(1e3 * drop[worst], 3), "worst_pct": round(pct, 3),
            "worst_at": [round(v, 3) for v in keys[worst][-2:]],
            "tile_worst_mv": round(1e3 * drop[worst_tile], 3),
            "band_worst_mv": round(1e3 * drop[worst_band], 3) if worst_band is not None else None,
            "current_ma": round(1e3 * sum(sinks.values()), 2), "bumps": detail["bumps"],
            "nodes": len(mesh.index), "m7_straps": detail["m7"], "m8_straps": detail["m8"], "m9_straps": detail["m9"],
            "landings_per_tile": detail["landings_per_tile"],
            "via_ohms": {k: round(v, 4) for k, v in detail["via_ohms"].items()},
        }
        bumps = detail["bumps"]
        print(f"{rail}: worst drop {1e3 * drop[worst]:.2f} mV ({pct:.2f} % of {args.volts} V) at "
              f"x {keys[worst][-2]:.1f} y {keys[worst][-1]:.1f}; tile landings {1e3 * drop[worst_tile]:.2f} mV, "
              f"bands {figures[rail]['band_worst_mv']} mV; {bumps} bumps, {1e3 * sum(sinks.values()):.1f} mA")
        if pct > args.limit_pct:
            failed = True

    figures["assumed"] = {"tile_mw": args.tile_mw, "top_mw": args.top_mw, "volts": args.volts,
                          "limit_pct": args.limit_pct, "sheet_ohms": {k: round(v, 4) for k, v in SHEET.items()},
                          "cut_ohms": CUT}
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    if args.sources:
        lines = ["[power]", 'mode = "func"']
        for rail, points in feeds.items():
            lines.append(f"sources.{rail} = [")
            for start in range(0, len(points), 4):
                lines.append("    " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 4]) + ",")
            lines.append("]")
        Path(args.sources).write_text("\n".join(lines) + "\n")
    worst = max(figures[r]["worst_pct"] for r in ("VDD", "VSS"))
    print(f"ir_estimate_pct {worst:.3f} limit {args.limit_pct}")
    if failed:
        print(f"FAIL: drop above {args.limit_pct} % of the supply", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
