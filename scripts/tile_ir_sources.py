#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SECTION = "[power.sources]"


def landings(path):
    text = Path(path).read_text()
    values = {}
    for name in ("m7_tile_width", "m7_vdd", "m7_vss"):
        match = re.search(rf"^set {name} (?:\{{([^}}]*)\}}|(\S+))", text, re.M)
        if not match:
            sys.exit(f"{path}: no 'set {name}'")
        values[name] = [float(word) for word in (match.group(1) or match.group(2)).split()]
    return values["m7_tile_width"][0], {"VDD": values["m7_vdd"], "VSS": values["m7_vss"]}


def straps(path, layer):
    """Horizontal stripes of each supply net on the layer: {net: [(y, x_low, x_high)]} in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not special:
        sys.exit(f"{path}: no units, die area or special nets")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    found = {}
    for net in ("VDD", "VSS"):
        body = re.search(rf"^\s*- {net}\b(.*?);\s*$", special.group(1), re.S | re.M)
        if not body:
            sys.exit(f"{path}: no special net {net}")
        stripes = []
        for match in re.finditer(rf"\b{layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body.group(1)):
            x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 != y1:
                continue
            stripes.append((int(y0) / scale, min(int(x0), int(x1)) / scale, max(int(x0), int(x1)) / scale))
        if not stripes:
            sys.exit(f"{path}: {net} has no horizontal {layer} stripe")
        found[net] = sorted(stripes)
    return width, found


def block(points, script, layer):
    lines = [SECTION,
             f"# Written by {script} from the M7 landings and the {layer} straps of the routed tile.",
             f"# The lane's M7 straps cross the tile's {layer} straps only at these points."]
    for net, places in points.items():
        rows = ",\n".join(f'    ["{layer}", {x:.3f}, {y:.3f}]' for x, y in places)
        lines.append(f"{net} = [\n{rows},\n]")
    return "\n".join(lines) + "\n"


def replace_section(text, new):
    """Put the table in place of an earlier one, or at the end."""
    start = text.find(SECTION)
    if start < 0:
        return text.rstrip("\n") + "\n\n" + new
    following = re.search(r"^\[", text[start + len(SECTION):], re.M)
    end = len(text) if not following else start + len(SECTION) + following.start()
    return text[:start] + new + ("\n" + text[end:] if following else "")


def main():
    parser = argparse.ArgumentParser(description="Write the IR feed points at the M7 landings into a sign-off configuration.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed tile DEF")
    parser.add_argument("--landings", required=True, help="Tcl file with the M7 landing positions")
    parser.add_argument("--toml", required=True, help="sign-off configuration to update")
    parser.add_argument("--layer", default="M6")
    args = parser.parse_args()

    landing_width, landing_x = landings(args.landings)
    width, stripes = straps(args.def_file, args.layer)
    if abs(width - landing_width) > 0.001:
        sys.exit(f"tile is {width:.3f} um wide, but the landings are set for {landing_width:.3f} um")

    points = {}
    for net in ("VDD", "VSS"):
        places = []
        for x in landing_x[net]:
            for y, low, high in stripes[net]:
                if not low <= x <= high:
                    sys.exit(f"{net} landing at x {x:.3f} misses the {args.layer} strap at y {y:.3f} ({low:.3f} to {high:.3f})")
                places.append((x, y))
        points[net] = places

    path = Path(args.toml)
    script = Path(sys.argv[0]).as_posix()
    path.write_text(replace_section(path.read_text(), block(points, script, args.layer)))
    for net, places in points.items():
        print(f"{net}: {len(landing_x[net])} landings x {len(stripes[net])} straps = {len(places)} points")


if __name__ == "__main__":
    main()
