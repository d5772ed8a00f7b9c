#!/usr/bin/env python3
import argparse
import heapq
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_ROW = re.compile(r"M(\d),(-?[\d.]+),(-?[\d.]+),M(\d),(-?[\d.]+),(-?[\d.]+),([-+\d.eE]+)")
SITE_TOLERANCE = 1000       # nm beyond a via array within which the solver's via nodes still belong to it
SHORT_OHMS = 0.01           # edges below this are merged before solving
BUMP_PITCH = 50000          # nm
NEAR_BUMPS = 6


class InputError(Exception):
    pass


def nanometres(text):
    return int(round(float(text) * 1000))


# SIGN-OFF IR SCRIPT
def tcl_list(text, name):
    match = re.search(rf"^set ::so::{name} \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError(f"no ::so::{name} list")
    return match.group(1)


def read_ir_script(path):
    if not Path(path).is_file():
        raise InputError(f"no file {path}")
    text = Path(path).read_text()
    scalars = {}
    for name in ("net", "volts"):
        match = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
        if not match:
            raise InputError(f"{path}: no ::so::{name}")
        scalars[name] = match.group(1)
    try:
        words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', tcl_list(text, "watts"))]
        watts = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        words = re.findall(r'"([^"]*)"', tcl_list(text, "ohms"))
        ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        body = tcl_list(text, "sources")
    except (InputError, ValueError, IndexError) as error:
        raise InputError(f"{path}: {error}")
    box = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    sources = [(layer, *map(int, corners)) for layer, *corners in re.findall(box, body)]
    if len(sources) != len(re.findall(r'\[list "[^"]*" \[', body)):
        raise InputError(f"{path}: a source is not a layer and a box")
    if not sources or not watts:
        raise InputError(f"{path}: no sources or no power")
    return {"net": scalars["net"], "volts": float(scalars["volts"]), "watts": watts, "ohms": ohms,
            "sources": sources}


# SOLVER OUTPUT
def read_currents(path):
    if not Path(path).is_file():
        raise InputError(f"no file {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != CURRENT_HEADER:
        raise InputError(f"{path}: header is not that of a current file")
    body = lines[1:]
    if not body:
        raise InputError(f"{path}: no resistors")
    rows = CURRENT_ROW.findall("\n".join(body))
    if len(rows) != len(body):
        for number, line in enumerate(body, start=2):
            if not CURRENT_ROW.fullmatch(line):
                raise InputError(f"{path}:{number}: cannot read '{line}'")
    table = np.array(rows, dtype=float)
    layers = table[:, [0, 3]].astype(np.int64)
    points = np.rint(table[:, [1, 2, 4, 5]] * 1000).astype(np.int64)
    return layers, points, table[:, 6]


def read_voltages(path, wanted):
    """Terminal voltages of the named instances, as (layer, x, y, volts)."""
    if not Path(path).is_file():
        raise InputError(f"no file {path}")
    found = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != VOLTAGE_HEADER:
            raise InputError(f"{path}: header is not that of a voltage file")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6 or not re.fullmatch(r"M\d", fields[2]):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            name = fields[0].replace("\\", "")
            if name in wanted:
                try:
                    found[name] = (int(fields[2][1:]), nanometres(fields[3]), nanometres(fields[4]),
                                   float(fields[5]))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    return found


# LAYOUT
def read_lef_macro(path):
    text = Path(path).read_text()
    macros = {}
    for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1\b", text, re.S):
        if not re.search(r"CLASS\s+BLOCK", body):
            continue
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise InputError(f"{path}: {name} has no SIZE")
        pins = {}
        for net in ("VDD", "VSS"):
            pin = re.search(rf"PIN\s+{net}\b(.*?)END\s+{net}\b", body, re.S)
            rects, layer = [], None
            for token in re.finditer(r"LAYER\s+(\w+)|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                     pin.group(1) if pin else ""):
                if token.group(1):
                    layer = token.group(1)
                else:
                    rects.append((layer, *(nanometres(token.group(i)) for i in range(2, 6))))
            pins[net] = rects
        macros[name] = {"size": (nanometres(size.group(1)), nanometres(size.group(2))), "pins": pins}
    return macros


def read_cut_classes(path):
    """Cuts that each cut shape counts for, by cut layer and (width, length) in nm. The kit's long
    cuts (a V5 bar of 0.024 x 0.288 um counts 8) are classes of their own."""
    classes = defaultdict(dict)
    text = Path(path).read_text()
    for layer, body in re.findall(r"^LAYER (V\d+)\s*\n(.*?)^END \1", text, re.S | re.M):
        for width, length, cuts in re.findall(r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+)(?: CUTS (\d+))?", body):
            classes[layer][(nanometres(width), nanometres(length))] = int(cuts or 1)
    return classes


def read_def(path, macros, cut_classes):
    """Via definitions, the block macros' placements, the supply nets' special wires and vias, and the
    pins on clock nets."""
    if not Path(path).is_file():
        raise InputError(f"no file {path}")
    scale = None
    vias, blocks, clock_pins = {}, {}, set()
    wires = defaultdict(list)
    special_vias = defaultdict(list)
    section, net, pending, via_text = None, None, [], ""
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
                continue
            if re.match(r"(VIAS|COMPONENTS|SPECIALNETS|NETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                if section == "NETS":
                    break
                section = None
                continue
            if section == "VIAS":
                via_text += line
                if line.rstrip().endswith(";"):
                    name, definition = read_via(via_text, scale, cut_classes)
                    vias[name] = definition
                    via_text = ""
            elif section == "COMPONENTS":
                fields = line.split()
                if len(fields) > 2 and fields[2] in macros:
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if not place:
                        raise InputError(f"{path}:{number}: cannot read the placement of {fields[1]}")
                    blocks[fields[1]] = (fields[2], int(place.group(1)) * scale, int(place.group(2)) * scale,
                                         place.group(3))
            elif section == "SPECIALNETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                for layer, width, shape, x0, y0, x1, y1 in re.findall(
                        r"(M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    wires[net].append((int(layer[1]), int(width) * scale, shape,
                                       *(int(value) * scale for value in (x0, y0, x1, y1))))
                for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)\s*;?\s*$", line):
                    special_vias[net].append((name, int(x) * scale, int(y) * scale))
            elif section == "NETS":
                if line.startswith("    - "):
                    pending = [line]
                elif pending:
                    pending.append(line)
                if pending and "+ " in line:
                    text = "".join(pending)
                    if "+ USE CLOCK" in text:
                        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+ ")[0]):
                            if instance != "PIN":
                                clock_pins.add((instance.replace("\\", ""), pin))
                    pending = []
    if scale is None:
        raise InputError(f"{path}: no UNITS")
    if not wires:
        raise InputError(f"{path}: no special nets")
    return {"vias": vias, "blocks": blocks, "wires": wires, "special_vias": special_vias,
            "clock_pins": clock_pins}


def read_via(text, scale, cut_classes):
    """A via's cut layer, the cuts it counts, half its cut array's size in nm, and the pitch of its
    cuts if they stand in one line."""
    name = text.split()[1]
    layers = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", text)
    if layers:
        try:
            rows, columns = map(int, re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups())
            cut_x, cut_y = map(int, re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups())
            space_x, space_y = map(int, re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups())
        except AttributeError:
            raise InputError(f"via {name}: cannot read its cut array")
        cut_layer = layers.group(2)
        sizes = [(cut_x, cut_y)] * (rows * columns)
        half = ((columns * cut_x + (columns - 1) * space_x) * scale / 2,
                (rows * cut_y + (rows - 1) * space_y) * scale / 2)
        pitch = ((cut_x + space_x) * scale if rows == 1 and columns > 1 else None,
                 (cut_y + space_y) * scale if columns == 1 and rows > 1 else None)
    else:
        rects = [(layer, *map(int, corners)) for layer, *corners in
                 re.findall(r"RECT (V\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        if not rects or len({rect[0] for rect in rects}) != 1:
            raise InputError(f"via {name}: cannot tell its cuts")
        cut_layer = rects[0][0]
        sizes = [(abs(r[3] - r[1]), abs(r[4] - r[2])) for r in rects]
        half = (max(max(abs(r[1]), abs(r[3])) for r in rects) * scale,
                max(max(abs(r[2]), abs(r[4])) for r in rects) * scale)
        pitch = (None, None)
    classes = cut_classes.get(cut_layer, {})
    cuts = sum(classes.get((round(min(w, h) * scale), round(max(w, h) * scale)), 1) for w, h in sizes)
    return name, {"cut": cut_layer, "cuts": cuts, "per_cut": cuts / len(sizes), "half": half, "pitch": pitch}


def lefs_from_export(path):
    text = Path(path).read_text() if Path(path).is_file() else ""
    match = re.search(r"^set ::so::lefs \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError(f"{path}: no ::so::lefs")
    return re.findall(r'"([^"]*)"', match.group(1))


# NETWORK
class Network:
    def __init__(self, layers, points, amps):
        low = np.minimum(layers[:, 0], layers[:, 1])
        if points.min() < 0 or points[:, [0, 2]].max() >= 10**7 or points[:, [1, 3]].max() >= 10**6:
            raise InputError("a node lies outside the range this script keys")
        key_a = layers[:, 0] * 10**13 + points[:, 0] * 10**6 + points[:, 1]
        key_b = layers[:, 1] * 10**13 + points[:, 2] * 10**6 + points[:, 3]
        self.keys, index = np.unique(np.concatenate([key_a, key_b]), return_inverse=True)
        count = len(key_a)
        self.a, self.b = index[:count], index[count:]
        self.layer = self.keys // 10**13
        self.x = (self.keys // 10**6) % 10**7
        self.y = self.keys % 10**6
        self.edge_low = low
        self.same_layer = layers[:, 0] == layers[:, 1]
        self.points = points
        self.psm_amps = amps
        self.size = len(self.keys)

    def node_of(self, layer, x, y):
        key = layer * 10**13 + x * 10**6 + y
        where = np.searchsorted(self.keys, key)
        return where if where < self.size and self.keys[where] == key else None


def layer_geometry(wires, tile_pins, layers):
    """Width, direction and longest run of each layer's straps of one net."""
    geometry = {}
    for layer in layers:
        shapes = [w for w in wires if w[0] == layer and w[1] > 0 and (w[3] != w[5] or w[4] != w[6])]
        shapes += [(layer, min(r[3] - r[1], r[4] - r[2]), "PIN", r[1], (r[2] + r[4]) / 2, r[3], (r[2] + r[4]) / 2)
                   for r in tile_pins if r[0] == f"M{layer}"]
        if not shapes:
            raise InputError(f"the solver has wires on M{layer}, and the layout has no strap there")
        widths = Counter(round(s[1]) for s in shapes)
        if len(widths) > 1:
            raise InputError(f"M{layer} straps come in several widths {sorted(widths)}")
        vertical = sum(abs(s[5] - s[3]) for s in shapes) < sum(abs(s[6] - s[4]) for s in shapes)
        run = max(max(abs(s[5] - s[3]), abs(s[6] - s[4])) for s in shapes)
        geometry[layer] = {"width": widths.most_common(1)[0][0] / 1000, "vertical": vertical, "run": run / 1000}
    return geometry


def resistances(network, ohms, geometry, sites):
    """Ohms of every resistor. A wire takes the sheet resistance along its strap, and the strap's whole
    run across it, as the solver does. The cuts of a via array in one line (the rails' V1) go to the
    node at or before them on each layer, and a resistor takes the cuts that its two nodes share. The
    cuts of other arrays are shared equally by the solver's resistors that land in them."""
    ohm = np.zeros(len(network.a))
    points = network.points
    dx = np.abs(points[:, 0] - points[:, 2]) / 1000
    dy = np.abs(points[:, 1] - points[:, 3]) / 1000
    for layer, shape in geometry.items():
        pick = network.same_layer & (network.edge_low == layer)
        along, across = (dy, dx) if shape["vertical"] else (dx, dy)
        sheet = ohms[f"M{layer}"]
        ohm[pick] = sheet * (np.maximum(along[pick], 1e-3) / shape["width"] + across[pick] / shape["run"])
    site_of = np.full(len(ohm), -1)
    for cut in sorted(set(network.edge_low[~network.same_layer])):
        pick = np.where(~network.same_layer & (network.edge_low == cut))[0]
        centres = sites.get(cut)
        if not centres:
            raise InputError(f"the solver has V{cut} resistors, and the layout has no V{cut} array")
        centres = np.array(centres, dtype=float)
        lower = np.where((network.layer[network.a[pick]] == cut)[:, None], points[pick][:, :2], points[pick][:, 2:])
        best = np.full(len(pick), np.inf)
        chosen = np.full(len(pick), -1)
        by_x = np.argsort(lower[:, 0])
        by_y = np.argsort(lower[:, 1])
        sorted_x = lower[by_x, 0]
        sorted_y = lower[by_y, 1]
        for number, (cx, cy, hx, hy, *_) in enumerate(centres):
            if hx <= hy:
                order, values, centre, half = by_x, sorted_x, cx, hx
            else:
                order, values, centre, half = by_y, sorted_y, cy, hy
            start = np.searchsorted(values, centre - half - SITE_TOLERANCE)
            stop = np.searchsorted(values, centre + half + SITE_TOLERANCE, side="right")
            near = order[start:stop]
            if not len(near):
                continue
            out_x = np.maximum(np.abs(lower[near, 0] - cx) - hx, 0)
            out_y = np.maximum(np.abs(lower[near, 1] - cy) - hy, 0)
            distance = np.hypot(out_x, out_y) + 1e-6 * np.hypot(lower[near, 0] - cx, lower[near, 1] - cy)
            inside = (out_x <= SITE_TOLERANCE) & (out_y <= SITE_TOLERANCE) & (distance < best[near])
            best[near[inside]] = distance[inside]
            chosen[near[inside]] = number
        if (chosen < 0).any():
            first = pick[np.argmin(chosen)]
            raise InputError(f"{(chosen < 0).sum()} V{cut} resistors lie on no via array, the first at "
                             f"({points[first, 0] / 1000:.3f}, {points[first, 1] / 1000:.3f})")
        shared = np.bincount(chosen, minlength=len(centres))
        ohm[pick] = ohms[f"V{cut}"] * shared[chosen] / centres[chosen, 4]
        upper = np.where((network.layer[network.a[pick]] == cut)[:, None], points[pick][:, 2:], points[pick][:, :2])
        for axis in (0, 1):
            line = (centres[chosen, 5 + axis] > 0) & (shared[chosen] > 1)
            if not line.any():
                continue
            site = chosen[line]
            start = centres[site, axis] - centres[site, 2 + axis]
            end = centres[site, axis] + centres[site, 2 + axis]
            low_from, low_to = owned(site, lower[line, axis], start, end)
            up_from, up_to = owned(site, upper[line, axis], start, end)
            overlap = np.minimum(low_to, up_to) - np.maximum(low_from, up_from)
            if (overlap <= 0).any():
                raise InputError(f"a V{cut} resistor of a line of cuts shares no cut between its nodes")
            count = overlap / centres[site, 5 + axis]
            ohm[pick[line]] = ohms[f"V{cut}"] / (count * centres[site, 7])
    if (ohm <= 0).any():
        raise InputError("a resistor has no resistance")
    return ohm


def owned(site, position, start, end):
    """The span along a line of cuts that each node takes: from its position (or the line's start, for
    the first node) to the next node's position (or the line's end)."""
    key = site * 10**8 + position.astype(np.int64)
    unique, back = np.unique(key, return_inverse=True)
    unique_site = unique // 10**8
    unique_position = (unique % 10**8).astype(float)
    span_from = unique_position.copy()
    span_to = np.empty_like(span_from)
    span_to[:-1] = unique_position[1:]
    last = np.ones(len(unique), bool)
    last[:-1] = unique_site[1:] != unique_site[:-1]
    first = np.ones(len(unique), bool)
    first[1:] = unique_site[1:] != unique_site[:-1]
    site_start = np.zeros(len(unique))
    site_end = np.zeros(len(unique))
    site_start[back] = start
    site_end[back] = end
    span_to[last] = np.maximum(site_end[last], unique_position[last])
    span_from[first] = np.minimum(site_start[first], unique_position[first])
    return span_from[back], span_to[back]


def via_sites(special_vias, vias):
    sites = defaultdict(list)
    for name, x, y in special_vias:
        if name not in vias:
            raise InputError(f"via {name} is not defined")
        definition = vias[name]
        hx, hy = definition["half"]
        px, py = definition["pitch"]
        sites[int(definition["cut"][1:])].append((x, y, hx, hy, definition["cuts"], px or 0, py or 0,
                                                  definition["per_cut"]))
    return sites


def merge_short(size, a, b, short):
    label = np.arange(size)
    while True:
        low = np.minimum(label[a[short]], label[b[short]])
        before = label.copy()
        np.minimum.at(label, a[short], low)
        np.minimum.at(label, b[short], low)
        label = label[label]
        if np.array_equal(label, before):
            break
    return np.unique(label, return_inverse=True)[1]


class Graph:
    """The network with its near-zero resistors merged away, as it is solved and traced."""

    def __init__(self, network, conductance):
        self.group = merge_short(network.size, network.a, network.b, conductance > 1 / SHORT_OHMS)
        self.size = self.group.max() + 1
        self.edge = np.where(self.group[network.a] != self.group[network.b])[0]
        self.a = self.group[network.a[self.edge]]
        self.b = self.group[network.b[self.edge]]
        self.g = conductance[self.edge]
        ends = np.concatenate([self.a, self.b])
        order = np.argsort(ends, kind="stable")
        self.around = np.concatenate([np.arange(len(self.a))] * 2)[order]
        self.first = np.searchsorted(ends[order], np.arange(self.size + 1))


def solve(graph, fixed, sinks, guess=None, tolerance=1e-8):
    """Drop below the sources at every node, for sink currents in amperes."""
    count, ga, gb, g = graph.size, graph.a, graph.b, graph.g
    is_fixed = np.zeros(count, bool)
    is_fixed[graph.group[fixed]] = True
    current = np.bincount(graph.group, sinks, count)
    reached = is_fixed.copy()
    while True:
        grown = reached.copy()
        grown[gb[reached[ga]]] = True
        grown[ga[reached[gb]]] = True
        if grown.sum() == reached.sum():
            break
        reached = grown
    if (current[~reached] != 0).any():
        raise InputError(f"{(current[~reached] != 0).sum()} sinks have no path to a source")
    diagonal = np.bincount(ga, g, count) + np.bincount(gb, g, count)
    free = ~is_fixed & reached

    def apply(v):
        flow = g * (v[ga] - v[gb])
        out = np.bincount(ga, flow, count) - np.bincount(gb, flow, count)
        out[~free] = 0.0
        return out

    precondition = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    rhs = np.where(free, current, 0.0)
    v = np.zeros(count)
    if guess is not None:
        v[graph.group] = guess
        v[~free] = 0.0
    r = rhs - apply(v)
    z = precondition * r
    p = z.copy()
    rz = r @ z
    limit = tolerance * np.linalg.norm(rhs)
    for _ in range(20 * count):
        if np.linalg.norm(r) <= limit:
            return v[graph.group]
        q = apply(p)
        step = rz / (p @ q)
        v += step * p
        r -= step * q
        z = precondition * r
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    raise InputError("the solver did not converge")


# SINKS AND SOURCES
def source_nodes(network, sources):
    fixed, bump_of = [], []
    for layer, x0, y0, x1, y1 in sources:
        inside = np.where((network.layer == int(layer[1:])) & (network.x >= x0) & (network.x <= x1)
                          & (network.y >= y0) & (network.y <= y1))[0]
        if not len(inside):
            raise InputError(f"no node of the grid lies in the source box {layer} ({x0} {y0} {x1} {y1})")
        column = round(((x0 + x1) / 2 - BUMP_PITCH / 2) / BUMP_PITCH)
        row = round(((y0 + y1) / 2 - BUMP_PITCH / 2) / BUMP_PITCH)
        fixed += list(inside)
        bump_of += [(column, row)] * len(inside)
    return np.array(fixed), bump_of


def tile_pin_nodes(network, tiles, terminals, pin_layer):
    """The nodes at which the solver draws each tile's current: its supply pin shapes' nodes at the x
    of its terminal, with the current that the solver's resistors carry away from each."""
    pins = {}
    for name, (master, ox, oy, width, height) in tiles.items():
        if name not in terminals:
            raise InputError(f"the voltage file has no terminal of {name}")
        _, tx, _, _ = terminals[name]
        nodes = np.where((network.layer == pin_layer) & (network.x == tx) & (network.y > oy)
                         & (network.y < oy + height))[0]
        if not len(nodes):
            raise InputError(f"no M{pin_layer} node of {name} at its terminal's x {tx / 1000:.3f}")
        amps = np.array([network.psm_amps[(network.a == node) | (network.b == node)].sum() for node in nodes])
        pins[name] = (nodes, amps)
    return pins


def cell_nodes(network, cells, terminals):
    rails = np.where(network.layer == 1)[0]
    order = rails[np.lexsort((network.x[rails], network.y[rails]))]
    keys = network.y[order] * 10**7 + network.x[order]
    names = [name for name in cells if name in terminals]
    missing = [name for name in cells if name not in terminals]
    if missing:
        raise InputError(f"{len(missing)} powered instances have no terminal in the voltage file, "
                         f"such as {missing[0]}")
    tx = np.array([terminals[name][1] for name in names])
    ty = np.array([terminals[name][2] for name in names])
    where = np.searchsorted(keys, ty * 10**7 + tx)
    left = order[np.clip(where - 1, 0, len(order) - 1)]
    right = order[np.clip(where, 0, len(order) - 1)]
    left_ok = network.y[left] == ty
    right_ok = network.y[right] == ty
    if not (left_ok | right_ok).all():
        first = names[int(np.argmin(left_ok | right_ok))]
        raise InputError(f"no M1 rail node at the terminal of {first}")
    pick_left = left_ok & (~right_ok | (np.abs(network.x[left] - tx) <= np.abs(network.x[right] - tx)))
    return names, np.where(pick_left, left, right)


# TRACING
def trace(graph, drop, classes, starts):
    """Follows the current that reaches the start nodes back to the sources, sharing it at every node
    in proportion to the currents that flow in. Gives the drop on each class of resistor along the
    way, which add up to the start's drop, and the part of the current that each node without an
    inflow (a source) gives."""
    level = np.zeros(graph.size)
    level[graph.group] = drop
    weight = defaultdict(float)
    heap = []
    for node, share in starts:
        group = graph.group[node]
        if group not in weight:
            heapq.heappush(heap, (-level[group], group))
        weight[group] += share
    by_class = defaultdict(float)
    delivered = defaultdict(float)
    done = set()
    while heap:
        _, group = heapq.heappop(heap)
        if group in done:
            continue
        done.add(group)
        around = graph.around[graph.first[group]:graph.first[group + 1]]
        other = np.where(graph.a[around] == group, graph.b[around], graph.a[around])
        rise = level[group] - level[other]
        inward = rise > 0
        if not inward.any():
            delivered[group] += weight[group]
            continue
        flow = graph.g[around[inward]] * rise[inward]
        share = weight[group] * flow / flow.sum()
        for edge, neighbour, part, step in zip(around[inward], other[inward], share, rise[inward]):
            by_class[CLASS_NAMES[classes[graph.edge[edge]]]] += part * step
            if neighbour not in weight:
                heapq.heappush(heap, (-level[neighbour], neighbour))
            weight[neighbour] += part
    return by_class, delivered


CLASS_NAMES = {**{layer: f"M{layer}" for layer in range(1, 10)}, 10: "M6 tile",
               **{10 + cut: f"V{cut}" for cut in range(1, 9)}}
PATH_ORDER = ["M9", "V8", "M8", "V7", "M7", "V6", "M6 tile", "M6", "V5", "V4", "V3", "M3", "V2", "M2", "V1", "M1"]


def edge_classes(network, tiles):
    inside = np.zeros(network.size, bool)
    for _, ox, oy, width, height in tiles.values():
        inside |= (network.x > ox) & (network.x < ox + width) & (network.y > oy) & (network.y < oy + height)
    codes = np.where(network.same_layer, network.edge_low, 10 + network.edge_low)
    codes[network.same_layer & (network.edge_low == 6) & inside[network.a] & inside[network.b]] = 10
    return codes


# ONE NET
def tiles_of(layout, macros):
    tiles = {}
    for name, (master, ox, oy, orient) in layout["blocks"].items():
        if orient != "N":
            raise InputError(f"{name} is placed {orient}, and only N is read")
        width, height = macros[master]["size"]
        tiles[name] = (master, ox, oy, width, height)
    if not tiles:
        raise InputError("the layout places no block")
    return tiles


def analyse_net(net, folder, layout, macros, tiles):
    script = read_ir_script(folder / f"{net}.tcl")
    if script["net"] != net:
        raise InputError(f"{folder / net}.tcl analyses {script['net']}")
    volts = script["volts"]
    network = Network(*read_currents(folder / f"{net}.current.csv"))
    terminals = read_voltages(folder / f"{net}.voltage.csv", set(script["watts"]) | set(tiles))

    masters = {master for master, *_ in tiles.values()}
    pin_rects = [rect for master in masters for rect in macros[master]["pins"][net]]
    pin_layers = {rect[0] for rect in pin_rects}
    if len(pin_layers) != 1:
        raise InputError(f"the tiles' {net} pins lie on {sorted(pin_layers)}, and one layer is read")
    pin_layer = int(pin_layers.pop()[1:])
    wire_layers = sorted(set(network.edge_low[network.same_layer]))
    geometry = layer_geometry(layout["wires"][net], pin_rects, wire_layers)
    ohm = resistances(network, script["ohms"], geometry, via_sites(layout["special_vias"][net], layout["vias"]))
    conductance = 1 / ohm

    fixed, bump_of = source_nodes(network, script["sources"])
    pins = tile_pin_nodes(network, tiles, terminals, pin_layer)
    cells = {name: watts for name, watts in script["watts"].items() if name not in tiles and watts > 0}
    names, nodes = cell_nodes(network, cells, terminals)
    cell_amps = np.array([cells[name] for name in names]) / volts
    sinks = np.bincount(nodes, cell_amps, network.size)
    for pin_nodes, amps in pins.values():
        sinks[pin_nodes] += amps
    graph = Graph(network, conductance)
    drop = solve(graph, fixed, sinks)

    # checks against the solver's own figures
    def signoff_drop(name):
        value = terminals[name][3]
        return volts - value if net == "VDD" else value

    tile_rows = []
    for name, (pin_nodes, amps) in sorted(pins.items()):
        rebuilt = float(np.average(drop[pin_nodes], weights=amps))
        tile_rows.append({"tile": name, "signoff_mv": 1e3 * signoff_drop(name), "rebuilt_mv": 1e3 * rebuilt,
                          "nodes": len(pin_nodes), "ma": 1e3 * amps.sum(),
                          "expected_ma": 1e3 * script["watts"].get(name, 0.0) / volts})
    cell_signoff = np.array([signoff_drop(name) for name in names])
    cell_error = drop[nodes] - cell_signoff
    mine = np.abs(conductance * (drop[network.a] - drop[network.b]))
    classes = edge_classes(network, tiles)
    current_rows = []
    for code in sorted(set(classes)):
        # merged resistors carry no rebuilt current, so they are left out
        pick = (classes == code) & (ohm >= SHORT_OHMS)
        strong = pick & (network.psm_amps > 1e-3 * network.psm_amps.max())
        ratio = mine[strong] / network.psm_amps[strong]
        current_rows.append({"class": CLASS_NAMES[code], "resistors": int(pick.sum()),
                             "sum_ratio": float(mine[pick].sum() / max(network.psm_amps[pick].sum(), 1e-30)),
                             "median_ratio": float(np.median(ratio)) if len(ratio) else None,
                             "p10": float(np.percentile(ratio, 10)) if len(ratio) else None,
                             "p90": float(np.percentile(ratio, 90)) if len(ratio) else None})

    # bumps
    is_source = np.zeros(network.size, bool)
    is_source[fixed] = True
    leaving = is_source[network.a] ^ is_source[network.b]
    source_end = np.where(is_source[network.a], network.a, network.b)
    bump_index = dict(zip(fixed, bump_of))
    bump_of_group = {graph.group[node]: bump for node, bump in bump_index.items()}
    bump_psm, bump_mine = defaultdict(float), defaultdict(float)
    for edge in np.where(leaving)[0]:
        bump = bump_index[source_end[edge]]
        bump_psm[bump] += network.psm_amps[edge]
        bump_mine[bump] += mine[edge]

    # worst points, traced back to the bumps
    worst_tile = max(tile_rows, key=lambda row: row["signoff_mv"])["tile"]
    worst_cell = names[int(np.argmax(cell_signoff))]
    traces = {}
    for label, name, starts in (
            ("tile", worst_tile, [(node, amps_i / pins[worst_tile][1].sum())
                                  for node, amps_i in zip(*pins[worst_tile])]),
            ("cell", worst_cell, [(nodes[names.index(worst_cell)], 1.0)])):
        by_class, delivered = trace(graph, drop, classes, starts)
        start_drop = sum(share * drop[node] for node, share in starts)
        from_bump = defaultdict(float)
        for group, share in delivered.items():
            from_bump[bump_of_group.get(group, "grid")] += share
        if abs(sum(by_class.values()) - start_drop) > 1e-3 * start_drop or from_bump.get("grid", 0) > 1e-3:
            raise InputError(f"the trace from {name} does not end at the bumps")
        lx, ly = terminals[name][1:3]
        near = sorted(bump_psm, key=lambda bump: (BUMP_PITCH / 2 + bump[0] * BUMP_PITCH - lx) ** 2
                      + (BUMP_PITCH / 2 + bump[1] * BUMP_PITCH - ly) ** 2)[:NEAR_BUMPS]
        traces[label] = {
            "instance": name, "at": [lx / 1000, ly / 1000], "signoff_mv": 1e3 * signoff_drop(name),
            "rebuilt_mv": 1e3 * start_drop,
            "layers_mv": {key: 1e3 * by_class.get(key, 0.0) for key in PATH_ORDER if key in by_class},
            "bumps": [{"bump": [25 + 50 * bump[0], 25 + 50 * bump[1]], "ma": 1e3 * bump_psm[bump],
                       "rebuilt_ma": 1e3 * bump_mine[bump], "share": from_bump.get(bump, 0.0)} for bump in near],
        }

    # the tiles' current drawn evenly at all of their landings instead
    spread = np.bincount(nodes, cell_amps, network.size)
    via_ends = np.zeros(network.size, bool)
    via_ends[network.a[~network.same_layer & (network.edge_low == pin_layer)]] = True
    via_ends[network.b[~network.same_layer & (network.edge_low == pin_layer)]] = True
    landings = {}
    for name, (_, ox, oy, width, height) in tiles.items():
        here = ((network.layer == pin_layer) & via_ends & (network.x > ox) & (network.x < ox + width)
                & (network.y > oy) & (network.y < oy + height))
        landing_nodes = np.where(here)[0]
        landings[name] = landing_nodes
        spread[landing_nodes] += pins[name][1].sum() / len(landing_nodes)
    spread_drop = solve(graph, fixed, spread, guess=drop)
    spread_tiles = {name: 1e3 * float(spread_drop[landings[name]].max()) for name in tiles}

    # how the solver's tile current reaches the grid
    tile_model = []
    v6 = ~network.same_layer & (network.edge_low == pin_layer)
    for name, (pin_nodes, amps) in sorted(pins.items()):
        ox, width = tiles[name][1], tiles[name][3]
        tx = terminals[name][1]
        mine_v6 = v6 & (network.x[network.a] > ox) & (network.x[network.a] < ox + width) \
            & (network.y[network.a] > tiles[name][2]) & (network.y[network.a] < tiles[name][2] + tiles[name][4])
        strap_x = network.x[np.where(network.layer[network.a] == pin_layer, network.a, network.b)]
        total = network.psm_amps[mine_v6].sum()
        by_strap = defaultdict(float)
        for x, amps_i in zip(strap_x[mine_v6], network.psm_amps[mine_v6]):
            by_strap[int(x)] += amps_i
        ranked = sorted(by_strap.items(), key=lambda item: -item[1])
        tile_model.append({
            "tile": name, "layer": f"M{pin_layer}", "nodes": len(pin_nodes), "x": tx / 1000,
            "y": [float(y) / 1000 for y in network.y[pin_nodes]],
            "node_ma": [1e3 * float(value) for value in amps], "landings": int(mine_v6.sum()),
            "straps": [[x / 1000, 1e3 * amps_i] for x, amps_i in ranked],
            "two_straps_share": sum(amps_i for _, amps_i in ranked[:2]) / total,
            "landing_ma_max": 1e3 * float(network.psm_amps[mine_v6].max()),
            "landing_ma_even": 1e3 * total / mine_v6.sum(),
        })

    placed = {name: terminals[name][1:3] for name in names}
    return placed, {
        "net": net, "volts": volts,
        "signoff_worst_mv": max(1e3 * float(cell_signoff.max()), max(row["signoff_mv"] for row in tile_rows)),
        "tiles": tile_rows, "traces": traces, "currents": current_rows,
        "cells": {"count": len(names), "mean_abs_error_mv": 1e3 * float(np.abs(cell_error).mean()),
                  "max_abs_error_mv": 1e3 * float(np.abs(cell_error).max()),
                  "worst_rebuilt_mv": 1e3 * float(drop[nodes].max()),
                  "worst_signoff_mv": 1e3 * float(cell_signoff.max()), "ma": 1e3 * float(cell_amps.sum())},
        "spread": {"tile_worst_mv": max(spread_tiles.values()), "cell_worst_mv": 1e3 * float(spread_drop[nodes].max()),
                   "tiles_mv": spread_tiles},
        "tile_model": tile_model,
        "resistors": len(network.a), "nodes": network.size,
    }


# THE TOP'S OWN POWER
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock tree", "registers", "combinational", "hold cells (HB)", "repeaters and port buffers",
         "taps, fill and other"]


def kind_of(name, cell, clock_drivers):
    if name in clock_drivers:
        return "clock tree"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", cell):
        return "registers"
    if cell.startswith("HB"):
        return "hold cells (HB)"
    if re.match(r"(BUF|INV|CKINV)", cell):
        return "repeaters and port buffers"
    if re.match(r"(TAPCELL|FILLER|DECAP|TIE)", cell):
        return "taps, fill and other"
    return "combinational"


def power_table(path, tiles, clock_pins, largest=10):
    if not Path(path).is_file():
        raise InputError(f"no file {path}")
    clock_drivers = {name for name, pin in clock_pins if pin in ("Y", "GCLK")}
    rows = {kind: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for kind in KINDS}
    top = []
    origins = defaultdict(lambda: [0, 0.0])
    tile_mw = 0.0
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != POWER_HEADER:
            raise InputError(f"{path}: header is not that of the power table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (1e3 * float(value) for value in fields[2:6])
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            if name in tiles:
                tile_mw += total
                continue
            kind = kind_of(name, re.sub(r"_ASAP7.*", "", cell), clock_drivers)
            row = rows[kind]
            row["count"] += 1
            row["internal"] += internal
            row["switching"] += switching
            row["leakage"] += leakage
            row["total"] += total
            top.append((total, name, cell, kind))
            if kind == "repeaters and port buffers":
                origin = re.match(r"(rebuffer|load_slew|input|output|hold|wire|split)\d", name)
                origins[origin.group(1) if origin else "other"][0] += 1
                origins[origin.group(1) if origin else "other"][1] += total
    top.sort(reverse=True)
    return {"kinds": rows, "total_mw": sum(row["total"] for row in rows.values()),
            "repeaters_by_name": {name: {"count": count, "mw": mw} for name, (count, mw) in
                                  sorted(origins.items(), key=lambda item: -item[1][1])},
            "largest": [{"instance": name, "cell": cell, "kind": kind, "mw": total}
                        for total, name, cell, kind in top[:largest]]}


# REPORT
def print_report(run, results, power):
    for net, result in results.items():
        print(f"\n{net}: {result['resistors']} resistors, {result['nodes']} nodes, run {run}")
        print(f"  {'tile':8} {'sign-off mV':>12} {'rebuilt mV':>11} {'nodes':>6} {'mA':>7}")
        for row in result["tiles"]:
            print(f"  {row['tile']:8} {row['signoff_mv']:12.3f} {row['rebuilt_mv']:11.3f} {row['nodes']:6d} "
                  f"{row['ma']:7.2f}")
        cells = result["cells"]
        print(f"  cells: {cells['count']}, {cells['ma']:.2f} mA, rebuilt drop off by {cells['mean_abs_error_mv']:.3f} mV "
              f"on average and {cells['max_abs_error_mv']:.3f} mV at most; worst {cells['worst_rebuilt_mv']:.3f} mV "
              f"rebuilt, {cells['worst_signoff_mv']:.3f} mV in sign-off")
        print(f"  {'class':8} {'resistors':>9} {'sum ratio':>9} {'median':>7} {'p10':>6} {'p90':>6}")
        for row in result["currents"]:
            if row["median_ratio"] is None:
                continue
            print(f"  {row['class']:8} {row['resistors']:9d} {row['sum_ratio']:9.3f} {row['median_ratio']:7.3f} "
                  f"{row['p10']:6.3f} {row['p90']:6.3f}")
        for label, trace in result["traces"].items():
            print(f"  worst {label}: {trace['instance']} at ({trace['at'][0]:.3f}, {trace['at'][1]:.3f}), "
                  f"{trace['signoff_mv']:.3f} mV in sign-off, {trace['rebuilt_mv']:.3f} mV rebuilt")
            for layer, mv in trace["layers_mv"].items():
                print(f"    {layer:8} {mv:7.3f} mV {100 * mv / trace['rebuilt_mv']:5.1f} %")
            for bump in trace["bumps"]:
                print(f"    bump ({bump['bump'][0]}, {bump['bump'][1]}) {bump['ma']:6.2f} mA "
                      f"(rebuilt {bump['rebuilt_ma']:6.2f}), {100 * bump['share']:5.1f} % of this point's current")
        spread = result["spread"]
        print(f"  tile current at all landings: worst tile {spread['tile_worst_mv']:.3f} mV, "
              f"worst cell {spread['cell_worst_mv']:.3f} mV")
        for row in result["tile_model"]:
            print(f"  {row['tile']}: {row['nodes']} nodes on {row['layer']} at x {row['x']:.3f}, "
                  f"{min(row['node_ma']):.2f} to {max(row['node_ma']):.2f} mA each; {row['landings']} landings, "
                  f"{100 * row['two_straps_share']:.1f} % through two straps, landing at most "
                  f"{row['landing_ma_max']:.3f} mA against {row['landing_ma_even']:.3f} mA if even")
    print(f"\nTop's own power: {power['total_mw']:.2f} mW")
    print(f"  {'kind':28} {'cells':>6} {'mW':>7} {'internal':>9} {'switching':>9} {'leakage':>8}")
    for kind, row in power["kinds"].items():
        print(f"  {kind:28} {row['count']:6d} {row['total']:7.2f} {row['internal']:9.2f} {row['switching']:9.2f} "
              f"{row['leakage']:8.3f}")
    for name, row in power["repeaters_by_name"].items():
        print(f"    repeaters named {name}: {row['count']}, {row['mw']:.2f} mW")
    for row in power["largest"]:
        print(f"  {row['instance']:50} {row['cell']:28} {row['mw']:.4f} mW ({row['kind']})")


def main():
    parser = argparse.ArgumentParser(description="Break sign-off's IR drop of the lane down by layer.")
    parser.add_argument("--signoff", default="build/signoff/kkr_lane")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default: the sign-off's layout/final.def)")
    parser.add_argument("--run", default="lane-34")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--power-map", help="write where the top's cells draw, for ir_estimate.py --top-power")
    parser.add_argument("--limit-pct", type=float,
                        help="fail where the drop with each tile drawing at its landings exceeds this share of the supply")
    args = parser.parse_args()

    folder = Path(args.signoff)
    try:
        lefs = lefs_from_export(folder / "layout" / "export.tcl")
        macros, cut_classes = {}, {}
        for lef in lefs:
            if not Path(lef).is_file():
                raise InputError(f"no file {lef}")
            macros.update(read_lef_macro(lef))
            cut_classes.update(read_cut_classes(lef))
        if not macros:
            raise InputError("no block macro in the LEFs")
        layout = read_def(args.def_path or folder / "layout" / "final.def", macros, cut_classes)
        tiles = tiles_of(layout, macros)
        results, placed = {}, {}
        for net in ("VDD", "VSS"):
            placed[net], results[net] = analyse_net(net, folder / "ir", layout, macros, tiles)
        power = power_table(folder / "power" / "instances.tsv", tiles, layout["clock_pins"])
        watts = read_ir_script(folder / "ir" / "VDD.tcl")["watts"]
    except InputError as error:
        sys.exit(f"ir_breakdown: {error}")

    print_report(args.run, results, power)
    if args.power_map:
        # A cell's row centre lies halfway between its VDD and VSS terminals.
        lines = ["x_um,y_um,mw"]
        for name, (x, y) in sorted(placed["VDD"].items()):
            if name in placed["VSS"]:
                lines.append(f"{x / 1000:.3f},{(y + placed['VSS'][name][1]) / 2000:.3f},{1e3 * watts[name]:.6g}")
        Path(args.power_map).write_text("\n".join(lines) + "\n")
    if args.json:
        Path(args.json).write_text(json.dumps({"run": args.run, "nets": results, "power": power}, indent=1) + "\n")
    if args.limit_pct is not None:
        volts = float(read_ir_script(folder / "ir" / "VDD.tcl")["volts"])
        lines, failed = landing_verdicts(results, volts, args.limit_pct)
        print("\n".join(lines))
        return 1 if failed else 0
    return 0


# Sign-off draws a tile's current at the middle of each of its M6 pins; in the tile the cells
# draw along those straps, which its own IR run feeds at the landings. The verdict takes the
# drop with every tile drawing at its landings, cells and tiles alike.
def landing_verdicts(results, volts, limit_pct):
    lines, failed = [], False
    for net in ("VDD", "VSS"):
        if net not in results or "spread" not in results[net]:
            raise InputError(f"no drop at the landings for {net}")
        spread = results[net]["spread"]
        worst_pct = 100 * max(spread["tile_worst_mv"], spread["cell_worst_mv"]) / (1000 * volts)
        verdict = "PASS" if worst_pct <= limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"tiles at their landings {verdict}: {net} {worst_pct:.2f} % (at most {limit_pct}), "
                     f"tiles {spread['tile_worst_mv']:.2f} mV, cells {spread['cell_worst_mv']:.2f} mV")
    return lines, failed


if __name__ == "__main__":
    sys.exit(main())
