#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

# RESISTANCE
# Ohms a square and ohms a cut, as sign-off's IR step takes them.
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}

# Cut size and the enclosures on the metal below and above, as pdngen draws the arrays.
ARRAY = {"V6": (0.032, 0.011, 0.022), "V7": (0.032, 0.022, 0.037), "V8": (0.040, 0.075, 0.018)}

# Cuts from a band rail to its strap and up the strap's stack to M6. Each V5 bar (0.024 x 0.288 um)
# counts as 8 cuts in the kit's cut classes, and sign-off counts it so.
STACK_CUTS = {"V2": 2, "V3": 5, "V4": 5, "V5": 16}
V1_PITCH = 0.036
ROW_HEIGHT = 0.27
RAIL_STEPS = 8                          # rail nodes from one band strap to the next
TILE_MODELS = ("centre", "landings")
OPTIONAL = {"m9_strap_pitch"}           # M9 pairs over the whole core at this pitch, not under the bumps


class InputError(Exception):
    pass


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


def read_power_map(path):
    """The top's cells as 'x,y,mw' lines: the centre of each cell's row and its power."""
    if not Path(path).is_file():
        raise InputError(f"no file {path}")
    cells = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if number == 1 and line == "x_um,y_um,mw":
            continue
        try:
            x, y, mw = (float(field) for field in line.split(","))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        cells.append((x, y, mw))
    if not cells:
        raise InputError(f"{path}: no cells")
    return np.array(cells)


def cuts(cut, width_low, width_high, pitch):
    size, enclosure_low, enclosure_high = ARRAY[cut]
    across_low = max(1, int((width_low - 2 * enclosure_low - size) / pitch + 1e-6) + 1)
    across_high = max(1, int((width_high - 2 * enclosure_high - size) / pitch + 1e-6) + 1)
    return across_low * across_high


class Mesh:
    def __init__(self):
        self.index = {}
        self.edges = []  # (a, b, conductance)
        self.on_strap = defaultdict(list)  # strap key -> [(position along, node, reach)]

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, key_a, key_b, ohms):
        self.edges.append((self.node(key_a), self.node(key_b), 1.0 / ohms))

    def mark(self, strap, along, key, reach=0.0):
        """A node on a strap. A via array shorts the strap over its own extent, so the strap's
        resistance counts only from one array's edge to the next (reach is half the extent). Sign-off's
        solver does so for the V7 and V8 arrays, which it splits among several nodes, and not for V6
        and the band stacks, which it takes as one resistor each."""
        self.on_strap[strap].append((along, self.node(key), reach))

    def close_straps(self, widths):
        for strap, marks in self.on_strap.items():
            reach = {}
            for along, node, extent in marks:
                reach[(along, node)] = max(extent, reach.get((along, node), 0.0))
            points = sorted(reach)
            for (a_pos, a), (b_pos, b) in zip(points, points[1:]):
                if a == b:
                    continue
                length = max(b_pos - a_pos - reach[(a_pos, a)] - reach[(b_pos, b)], 1e-3)
                self.edges.append((a, b, widths[strap] / (SHEET[strap[0]] * length)))


def solve(size, edges, fixed, sinks, tolerance=1e-10):
    """Node voltages (drop below the bumps, in volts) for sink currents in amperes."""
    a = np.array([e[0] for e in edges])
    b = np.array([e[1] for e in edges])
    g = np.array([e[2] for e in edges])
    is_fixed = np.zeros(size, bool)
    is_fixed[list(fixed)] = True

    # every sink must reach a bump
    reached = is_fixed.copy()
    while True:
        grown = reached.copy()
        grown[b[reached[a]]] = True
        grown[a[reached[b]]] = True
        if grown.sum() == reached.sum():
            break
        reached = grown
    lost = [node for node in sinks if not reached[node]]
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


def positions(first, step, end):
    return list(np.arange(first, end, step)) if step > 0 else []


def nearest_rail_nodes(rail_nodes, cells):
    """The rail node of this net nearest to each cell: its row's rail, then the nearest node along it."""
    table = np.array([(y, x) for y, x, _, _ in rail_nodes])
    ids = np.array([node for _, _, node, _ in rail_nodes])
    rail_y = np.unique(table[:, 0])
    above = np.clip(np.searchsorted(rail_y, cells[:, 1]), 0, len(rail_y) - 1)
    below = np.clip(above - 1, 0, len(rail_y) - 1)
    closer = np.abs(rail_y[below] - cells[:, 1]) <= np.abs(rail_y[above] - cells[:, 1])
    on_rail = np.where(closer, rail_y[below], rail_y[above])
    chosen = np.empty(len(cells), dtype=int)
    for y in np.unique(on_rail):
        along = np.where(table[:, 0] == y)[0]
        along = along[np.argsort(table[along, 1])]
        here = np.where(on_rail == y)[0]
        right = np.clip(np.searchsorted(table[along, 1], cells[here, 0]), 0, len(along) - 1)
        left = np.clip(right - 1, 0, len(along) - 1)
        nearer = np.abs(table[along[left], 1] - cells[here, 0]) <= np.abs(table[along[right], 1] - cells[here, 0])
        chosen[here] = np.where(nearer, along[left], along[right])
    return ids[chosen]


def build(rail, s, landings, tile, tile_mw, top_mw, volts, tile_model="centre", cells=None):
    tile_width, tile_height, tile_straps = tile
    mesh = Mesh()
    widths = {}
    second = rail == "VSS"
    margin = s["core_margin"]
    die_w, die_h = s["die_width"], s["die_height"]
    count = int(s["tile_count"])
    pitch = landings["m7_tile_pitch"]
    grid_x = s["tile_grid_x"]
    x0 = math.floor((die_w - (count - 1) * pitch - tile_width) / 2 / grid_x + 1e-9) * grid_x
    y0 = s["south_band"]
    tiles = [(x0 + t * pitch, y0) for t in range(count)]
    tile_low, tile_high = y0 - s["tile_halo"], y0 + tile_height + s["tile_halo"]

    # M7 over the whole core, on the landing pattern
    offset = landings["m7_vss_offset" if second else "m7_vdd_offset"]
    step7 = landings["m7_pitch"]
    start = x0 + offset - math.floor((x0 + offset - margin) / step7) * step7
    m7 = positions(start, step7, die_w - margin)
    w7 = landings["m7_width"]

    # M8 pairs across the core
    w8, s8, p8 = s["m8_strap_width"], s["m8_strap_spacing"], s["m8_strap_pitch"]
    first8 = margin + s["m8_strap_offset"] + w8 / 2 + (w8 + s8 if second else 0)
    m8 = positions(first8, p8, die_h - margin - w8 / 2)

    # M9 in groups under the bump columns, or pairs over the whole core
    w9, s9 = s["m9_strap_width"], s["m9_strap_spacing"]
    bump = s["bump_pitch"]
    columns = [bump / 2 + i * bump for i in range(int(round(die_w / bump)))]
    if s.get("m9_strap_pitch"):
        first9 = bump / 2 - s["m9_strap_pairs"] * (w9 + s9) + s9 / 2 + w9 / 2
        first9 -= math.floor((first9 - margin - w9 / 2) / s["m9_strap_pitch"]) * s["m9_strap_pitch"]
        m9 = positions(first9 + (w9 + s9 if second else 0), s["m9_strap_pitch"], die_w - margin - w9 / 2)
    else:
        pairs = int(s["m9_strap_pairs"])
        group = pairs * 2 * (w9 + s9) - s9
        m9 = [centre - group / 2 + w9 / 2 + k * 2 * (w9 + s9) + (w9 + s9 if second else 0)
              for centre in columns for k in range(pairs)]

    # M6 and M3 straps of the bands, and the rails
    w6, p6 = s["m6_strap_width"], s["m6_strap_pitch"]
    first6 = margin + s["m6_strap_offset"] + (w6 + s["m6_strap_spacing"] if second else 0)
    band6 = [y for y in positions(first6, p6, die_h - margin)
             if y + w6 / 2 < tile_low or y - w6 / 2 > tile_high]
    w3, p3 = s["band_strap_width"], s["band_strap_pitch"]
    band3 = positions(margin + s["band_strap_offset"] + (w3 + s["band_strap_spacing"] if second else 0), p3,
                      die_w - margin)
    keepout = s["pin_keepout"]
    # a rail at every row edge from the core's bottom, VSS on the even ones
    rows = int((die_h - 2 * margin) / ROW_HEIGHT + 1e-6)
    rails = [margin + k * ROW_HEIGHT for k in range(rows + 1) if k % 2 == (1 if rail == "VDD" else 0)]
    bands = [[y for y in rails if y <= tile_low - keepout + 1e-6], [y for y in rails if y >= tile_high + keepout - 1e-6]]

    v6 = CUT["V6"] / cuts("V6", w6, w7, s["cut_pitch_m6_m7"])
    v7 = CUT["V7"] / cuts("V7", w7, w8, s["cut_pitch_m7_m8"])
    v8 = CUT["V8"] / cuts("V8", w8, w9, s["cut_pitch_m8_m9"])
    stack = sum(CUT[level] / STACK_CUTS[level] for level in ("V3", "V4", "V5"))
    v2 = CUT["V2"] / STACK_CUTS["V2"]

    for x in m9:
        widths[("M9", x)] = w9
        for y in m8:
            mesh.resistor(("M8", x, y), ("M9", x, y), v8)
            mesh.mark(("M9", x), y, ("M9", x, y), w8 / 2)
            mesh.mark(("M8", y), x, ("M8", x, y), w9 / 2)
    for y in m8:
        widths[("M8", y)] = w8
        for x in m7:
            mesh.resistor(("M7", x, y), ("M8", x, y), v7)
            mesh.mark(("M8", y), x, ("M8", x, y), w7 / 2)
            mesh.mark(("M7", x), y, ("M7", x, y), w8 / 2)
    for x in m7:
        widths[("M7", x)] = w7

    # TILES
    # Sign-off draws a tile's whole current at its terminal: a node on every M6 pin at the x of the
    # pins' centre, all tied together. "landings" draws it evenly at the tile's M7 landings instead,
    # as the tile's own grid spreads it.
    sinks = defaultdict(float)
    tile_amps = tile_mw * 1e-3 / volts
    tile_nodes, landed = [], defaultdict(int)
    for t, (tx, ty) in enumerate(tiles):
        rects = tile_straps[rail]
        terminal = tx + (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2
        nodes = []
        for (rx0, ry0, rx1, ry1) in rects:
            y = ty + (ry0 + ry1) / 2
            strap = ("M6", "tile", t, y)
            widths[strap] = ry1 - ry0
            via6 = CUT["V6"] / cuts("V6", ry1 - ry0, w7, s["cut_pitch_m6_m7"])
            for x in m7:
                if tx + rx0 + w7 / 2 <= x <= tx + rx1 - w7 / 2:
                    at_terminal = tile_model == "centre" and abs(x - terminal) < 1e-3
                    key = ("tile", t) if at_terminal else ("M6", "tile", t, x, y)
                    mesh.resistor(("M7", x, y), key, via6)
                    mesh.mark(("M7", x), y, ("M7", x, y))
                    landed[t] += 1
                    if tile_model == "centre":
                        mesh.mark(strap, x, key)
                    else:
                        nodes.append(mesh.node(key))
            if tile_model == "centre":
                mesh.mark(strap, terminal, ("tile", t))
        if tile_model == "centre":
            node = mesh.node(("tile", t))
            sinks[node] += tile_amps
            tile_nodes.append([node])
        else:
            if not nodes:
                sys.exit(f"tile {t}: no M7 strap lands on its {rail} pins")
            for node in nodes:
                sinks[node] += tile_amps / len(nodes)
            tile_nodes.append(nodes)

    # bands: M6 straps on M7, M3 straps on M6 through their stacks, rails on M3
    for y in band6:
        widths[("M6", y)] = w6
        for x in m7:
            mesh.resistor(("M7", x, y), ("M6", x, y), v6)
            mesh.mark(("M7", x), y, ("M7", x, y))
            mesh.mark(("M6", y), x, ("M6", x, y))
    rail_nodes = []
    for band_rails in bands:
        low, high = band_rails[0], band_rails[-1]
        for x in band3:
            strap = ("M3", x, low)
            widths[strap] = w3
            for y in band6:
                if low - ROW_HEIGHT <= y <= high + ROW_HEIGHT:
                    mesh.resistor(("M6", x, y), ("M3", x, y), stack)
                    mesh.mark(("M6", y), x, ("M6", x, y))
                    mesh.mark(strap, y, ("M3", x, y))
            for y in band_rails:
                mesh.resistor(("M3", x, y), ("M2", x, y), v2)
                mesh.mark(strap, y, ("M3", x, y))
        stops = sorted(set([margin, die_w - margin] + band3 + [
            left + (right - left) * k / RAIL_STEPS for left, right in zip(band3, band3[1:]) for k in range(1, RAIL_STEPS)]))
        spans = [(stops[min(i + 1, len(stops) - 1)] - stops[max(i - 1, 0)]) / 2 for i in range(len(stops))]
        for y in band_rails:
            widths[("M2", y)] = widths[("M1", y)] = s["rail_width"]
            for x, span in zip(stops, spans):
                mesh.resistor(("M1", x, y), ("M2", x, y), CUT["V1"] * V1_PITCH / span)
                mesh.mark(("M1", y), x, ("M1", x, y))
                mesh.mark(("M2", y), x, ("M2", x, y))
                rail_nodes.append((y, x, mesh.node(("M1", x, y)), span))

    # the top's own cells, on the M1 rails
    top_amps = top_mw * 1e-3 / volts
    if cells is None:
        length = sum(span for *_, span in rail_nodes)
        for _, _, node, span in rail_nodes:
            sinks[node] += top_amps * span / length
    else:
        for node, mw in zip(nearest_rail_nodes(rail_nodes, cells), cells[:, 2]):
            sinks[node] += top_amps * mw / cells[:, 2].sum()

    # bumps: feed points over each pad, on this rail's M9 straps
    pad = s["bump_pad"]
    fixed, feeds, bumps = set(), [], 0
    rows9 = [bump / 2 + j * bump for j in range(int(round(die_h / bump)))]
    for i, xc in enumerate(columns):
        for j, yc in enumerate(rows9):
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

    # share of each layer's area that both rails' straps take (M6 and M3 in the bands)
    metal = {"M9": 2 * w9 * len(m9) / (die_w - 2 * margin), "M8": 2 * w8 / p8, "M7": 2 * w7 / step7,
             "M6": 2 * w6 / p6, "M3": 2 * w3 / p3}
    detail = {"tiles": tiles, "m7": len(m7), "m8": len(m8), "m9": len(m9), "band_m6": len(band6),
              "band_m3": len(band3), "rails": sum(len(b) for b in bands), "landings_per_tile": min(landed.values()),
              "feeds": feeds, "bumps": bumps, "metal": metal,
              "via_ohms": {"V6": v6, "V7": v7, "V8": v8, "stack": stack, "V2": v2}}
    return mesh, fixed, dict(sinks), tile_nodes, [node for _, _, node, _ in rail_nodes], detail


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the lane's grid, from the bumps to the tiles' "
                                                 "supply pins and the bands' rails.")
    parser.add_argument("--settings", default="flow/lane/settings.tcl")
    parser.add_argument("--landings", default="flow/lane/m7_landings.tcl")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-mw", type=float, default=20.0, help="virus power of one tile")
    parser.add_argument("--top-mw", type=float, default=12.3, help="virus power of the top's own cells")
    parser.add_argument("--volts", type=float, default=0.7, help="supply, as sign-off takes it")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--tile-current", choices=TILE_MODELS, default="centre",
                        help="centre: at the tile terminal's x on every M6 pin, as sign-off draws it; "
                             "landings: evenly at the tile's M7 landings")
    parser.add_argument("--top-power", help="where the top's cells draw, as x_um,y_um,mw lines (scaled to "
                                            "--top-mw); evenly over the bands' rails when not given")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="take this value for a grid setting")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--sources", help="write the feed points as a TOML [power] table here")
    args = parser.parse_args()

    settings = read_tcl_settings(args.settings)
    for item in args.set:
        name, _, value = item.partition("=")
        if name not in settings and name not in OPTIONAL:
            sys.exit(f"--set {item}: no setting {name}")
        try:
            settings[name] = float(value)
        except ValueError:
            sys.exit(f"--set {item}: not a number")
    landings = read_tcl_settings(args.landings)
    tile = read_tile_lef(args.tile_lef, settings["tile_master"])
    channel = landings["m7_tile_pitch"] - tile[0]
    if not settings["tile_channel_min"] <= channel <= settings["tile_channel_max"]:
        sys.exit(f"a tile {tile[0]} um wide leaves a channel of {channel:.3f} um at the landing pitch")
    try:
        cells = read_power_map(args.top_power) if args.top_power else None
    except InputError as error:
        sys.exit(f"ir_estimate: {error}")

    figures, failed, feeds = {}, False, {}
    for rail in ("VDD", "VSS"):
        mesh, fixed, sinks, tile_nodes, rail_nodes, detail = build(
            rail, settings, landings, tile, args.tile_mw, args.top_mw, args.volts, args.tile_current, cells)
        drop = solve(len(mesh.index), mesh.edges, fixed, sinks)
        keys = {node: key for key, node in mesh.index.items()}
        tile_worst = max((node for nodes in tile_nodes for node in nodes), key=lambda node: drop[node])
        band_worst = max(rail_nodes, key=lambda node: drop[node])
        worst = tile_worst if drop[tile_worst] >= drop[band_worst] else band_worst
        if worst == tile_worst:
            tile_index = next(t for t, nodes in enumerate(tile_nodes) if worst in nodes)
            at = [round(detail["tiles"][tile_index][0] + tile[0] / 2, 3), round(detail["tiles"][tile_index][1]
                                                                                 + tile[1] / 2, 3)]
        else:
            at = [round(v, 3) for v in keys[worst][-2:]]
        pct = 100 * drop[worst] / args.volts
        feeds[rail] = detail["feeds"]
        figures[rail] = {
            "worst_mv": round(1e3 * drop[worst], 3), "worst_pct": round(pct, 3), "worst_at": at,
            "tile_worst_mv": round(1e3 * drop[tile_worst], 3), "band_worst_mv": round(1e3 * drop[band_worst], 3),
            "current_ma": round(1e3 * sum(sinks.values()), 2), "bumps": detail["bumps"],
            "nodes": len(mesh.index), "m7_straps": detail["m7"], "m8_straps": detail["m8"],
            "m9_straps": detail["m9"], "band_m6_straps": detail["band_m6"], "band_m3_straps": detail["band_m3"],
            "rails": detail["rails"], "landings_per_tile": detail["landings_per_tile"],
            "via_ohms": {k: round(v, 4) for k, v in detail["via_ohms"].items()},
            "metal_share": {k: round(v, 4) for k, v in detail["metal"].items()},
        }
        print(f"{rail}: worst drop {1e3 * drop[worst]:.2f} mV ({pct:.2f} % of {args.volts} V) at "
              f"x {at[0]:.1f} y {at[1]:.1f}; tiles {1e3 * drop[tile_worst]:.2f} mV, "
              f"bands {1e3 * drop[band_worst]:.2f} mV; {detail['bumps']} bumps, {1e3 * sum(sinks.values()):.1f} mA")
        if pct > args.limit_pct:
            failed = True

    figures["assumed"] = {"tile_mw": args.tile_mw, "top_mw": args.top_mw, "volts": args.volts,
                          "limit_pct": args.limit_pct, "tile_current": args.tile_current,
                          "top_power": args.top_power or "even over the bands' rails",
                          "settings": dict(item.partition("=")[::2] for item in args.set),
                          "sheet_ohms": SHEET, "cut_ohms": CUT}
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
