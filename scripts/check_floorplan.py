#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FAILURES = []


def fail(check, text):
    FAILURES.append(f"{check}: {text}")


def passed(check, text):
    print(f"pass  {check}: {text}")


# SETTINGS
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*(;\s*#.*)?$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            words = value[1:-1].split()
            value = words[0] if len(words) == 1 else words
        elif value.startswith("$") or value.startswith("["):
            continue
        settings[match.group(1)] = value
    return settings


def number(settings, key):
    try:
        return float(settings[key])
    except (KeyError, ValueError, TypeError):
        sys.exit(f"check_floorplan: setting {key} is missing or not a number")


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"check_floorplan: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [(site, int(x) / scale, int(y) / scale, int(count), int(step) / scale)
                      for site, x, y, count, _, step, _ in rows]

    components = {}
    for item in statements(text, "COMPONENTS") or []:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", item)
            components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS") or []:
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["pins"] = pins

    regions = {}
    for item in statements(text, "REGIONS") or []:
        match = re.match(r"-\s+(\S+)\s+(.*)", item, re.S)
        boxes = [[int(value) / scale for value in box]
                 for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))]
        kind = re.search(r"\+\s+TYPE\s+(\S+)", match.group(2))
        regions[match.group(1)] = {"boxes": boxes, "type": kind.group(1) if kind else "FENCE"}
    design["regions"] = regions

    groups = {}
    for item in statements(text, "GROUPS") or []:
        match = re.match(r"-\s+(\S+)\s+(.*?)(\+\s+REGION\s+(\S+))?\s*$", item, re.S)
        members = [member.replace("\\", "") for member in match.group(2).split()]
        groups[match.group(1)] = {"members": members, "region": match.group(4)}
    design["groups"] = groups

    wire_layers = set()
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1)))
    design["wire_layers"] = wire_layers
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
                macro = None
    return sizes


def layer_index(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


# CHECKS
def check_outline(design, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if "aspect_ratio" in settings:
        target = number(settings, "aspect_ratio")
        ratio = width / height
        if abs(ratio - target) > 0.005 * target:
            fail("aspect", f"die {width:.3f} x {height:.3f} um is {ratio:.4f}:1, not {target:g}:1")
        else:
            passed("aspect", f"die {width:.3f} x {height:.3f} um, {ratio:.4f}:1")
    return width, height


def check_utilization(design, settings, sizes, synth_area):
    if "core_utilization" not in settings:
        return
    rows = design["rows"]
    if not rows:
        fail("utilization", "the DEF has no rows")
        return
    row_height = None
    core_area = 0.0
    for site, x, y, count, step in rows:
        site_size = sizes.get(site)
        row_height = row_height or (site_size[1] if site_size else None)
        core_area += count * step * (site_size[1] if site_size else 0.0)
    if not core_area:
        fail("utilization", "no site size for the rows; give the technology LEF")
        return
    target = number(settings, "core_utilization")
    if synth_area is not None:
        floorplan = synth_area / core_area
        if abs(floorplan - target) > 0.01:
            fail("utilization", f"synthesized area {synth_area:.1f} um2 fills {floorplan:.3f} of the core, not {target:g}")
        else:
            passed("utilization", f"synthesized area {synth_area:.1f} um2 over core {core_area:.1f} um2 is {floorplan:.3f}")
    missing = set()
    placed = 0.0
    for master, *_ in design["components"].values():
        size = sizes.get(master)
        if size is None:
            missing.add(master)
            continue
        placed += size[0] * size[1]
    if missing:
        fail("utilization", f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return
    ceiling = float(settings.get("max_placed_utilization", 0.70))
    if placed / core_area > ceiling:
        fail("utilization", f"placed cells fill {placed / core_area:.3f} of the core, over {ceiling:g}")
    else:
        passed("utilization", f"placed cells fill {placed / core_area:.3f} of the core (at most {ceiling:g})")


def pin_edge(pin, width, height):
    x, y = pin["x"], pin["y"]
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def check_pins(design, settings, width, height):
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not pins:
        fail("pins", "the DEF has no signal pins")
        return
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    if unplaced:
        fail("pins", f"{len(unplaced)} pins are not placed, such as {unplaced[0]}")
        return

    if "pin_edges" in settings:
        words = settings["pin_edges"]
        edges = dict(zip(words[0::2], words[1::2]))
        default = settings.get("default_pin_edge", "south")
        wrong = []
        for name, pin in pins.items():
            base = re.sub(r"\[\d+\]$", "", name)
            expected = edges.get(base, default)
            if pin_edge(pin, width, height) != expected:
                wrong.append(f"{name} on the {pin_edge(pin, width, height)} edge, not {expected}")
        if wrong:
            fail("pin sides", f"{len(wrong)} pins on the wrong edge, such as {wrong[0]}")
        else:
            passed("pin sides", f"{len(pins)} pins on their edges")

    if "frm_in[0]" in pins and "frm_out[0]" in pins:
        apart = []
        bits = [name for name in pins if name.startswith("frm_in[")]
        band_low = height - number(settings, "core_margin") - number(settings, "pass_band_height") \
            if "pass_band_height" in settings else 0.0
        for name in bits:
            twin = pins.get(name.replace("frm_in", "frm_out"))
            pin = pins[name]
            if twin is None or abs(twin["y"] - pin["y"]) > 0.001 or twin["layer"] != pin["layer"]:
                apart.append(name)
            elif pin["y"] < band_low:
                apart.append(f"{name} below the band")
        if apart:
            fail("pass-through pins", f"{len(apart)} frm_in bits without a frm_out at the same height and layer "
                                      f"in the band, such as {apart[0]}")
        else:
            passed("pass-through pins", f"{len(bits)} frm_in and frm_out pairs at equal heights in the band")

    if "clk" in pins and "column_width" in settings:
        offset = abs(pins["clk"]["x"] - width / 2)
        if offset > 2.0:
            fail("clock pin", f"clk is {offset:.2f} um from the middle of the south edge")
        else:
            passed("clock pin", f"clk {offset:.2f} um from the middle of the south edge")


def check_layers(design, settings):
    if "top_signal_layer" not in settings:
        fail("layers", "no top_signal_layer in the settings")
        return
    top = layer_index(settings["top_signal_layer"])
    layers = settings.get("signal_layers", "")
    match = re.match(r"M(\d+)-M(\d+)$", layers if isinstance(layers, str) else "")
    if layers and (not match or int(match.group(2)) != top):
        fail("layers", f"signal_layers {layers} do not end at {settings['top_signal_layer']}")
    used = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    used |= design["wire_layers"]
    above = sorted(layer for layer in used if layer_index(layer) is None or layer_index(layer) > top)
    if above:
        fail("layers", f"signal pins or wires on {', '.join(above)}, above {settings['top_signal_layer']}")
    else:
        passed("layers", f"signal pins and wires on {', '.join(sorted(used))}, none above {settings['top_signal_layer']}")


def check_columns(design, settings, width, height, sizes):
    if "column_width" not in settings:
        return
    components = design["components"]
    regions = design["regions"]
    core_top = height - number(settings, "core_margin")
    band = number(settings, "pass_band_height")
    column_width = number(settings, "column_width")
    bits = len([name for name in design["pins"] if name.startswith("frm_in[")])
    for side in ("west", "east"):
        check = f"{side} column"
        pattern = settings[f"column_{side}_pattern"].replace(".", r"\.").replace("*", ".*")
        region = regions.get(f"column_{side}")
        group = design["groups"].get(f"column_{side}")
        if region is None or group is None:
            fail(check, f"no region and group column_{side} in the DEF")
            continue
        if region["type"] != "FENCE" or len(region["boxes"]) != 1:
            fail(check, f"region column_{side} is {region['type']} with {len(region['boxes'])} boxes, not one fence")
            continue
        x0, y0, x1, y1 = region["boxes"][0]
        centre = number(settings, f"column_{side}_centre") * width
        problems = []
        if abs((x0 + x1) / 2 - centre) > 0.5:
            problems.append(f"centre at x {(x0 + x1) / 2:.2f}, not {centre:.2f}")
        if abs((x1 - x0) - column_width) > 0.2:
            problems.append(f"{x1 - x0:.2f} um wide, not {column_width:g}")
        if abs(y1 - core_top) > 0.01 or abs((y1 - y0) - band) > 0.3:
            problems.append(f"y {y0:.2f} to {y1:.2f}, not the band's top {band:g} um")
        members = group["members"]
        expected = [name for name in components if re.fullmatch(pattern, name)]
        if len(members) != bits or sorted(members) != sorted(expected):
            problems.append(f"{len(members)} members, {len(expected)} registers match, {bits} expected")
        outside = [name for name in members
                   if name in components and components[name][1] is not None
                   and not (x0 <= components[name][1] < x1 and y0 <= components[name][2] < y1)]
        if outside:
            problems.append(f"{len(outside)} members outside, such as {outside[0]}")
        # A cell wholly inside the fence breaks it; one across its edge is left to legalization.
        intruders = [name for name, (master, x, y, _) in components.items()
                     if x is not None and name not in members and not master.startswith("TAPCELL")
                     and x0 <= x and x + sizes.get(master, (0, 0))[0] <= x1
                     and y0 <= y and y + sizes.get(master, (0, 0))[1] <= y1]
        if intruders:
            problems.append(f"{len(intruders)} other cells inside, such as {intruders[0]}")
        if problems:
            fail(check, "; ".join(problems))
        else:
            passed(check, f"{len(members)} registers in x {x0:.2f}-{x1:.2f}, y {y0:.2f}-{y1:.2f} um")


def check_row_of_tiles(design, settings, sizes):
    if "tile_master" not in settings:
        return
    master = settings["tile_master"]
    count = int(number(settings, "tile_count"))
    max_channel = number(settings, "max_channel")
    if master not in sizes:
        fail("tiles", f"no LEF size for {master}; give its LEF with --lef")
        return
    tile_width = sizes[master][0]
    tiles = sorted((x, y, orient, name) for name, (cell, x, y, orient) in design["components"].items()
                   if cell == master)
    if len(tiles) != count:
        fail("tiles", f"{len(tiles)} instances of {master}, not {count}")
        return
    if any(x is None for x, *_ in tiles):
        fail("tiles", "a tile is not placed")
        return
    rows = {y for _, y, _, _ in tiles}
    orients = {orient for _, _, orient, _ in tiles}
    if len(rows) != 1 or orients != {"N"}:
        fail("tiles", f"tiles at {len(rows)} heights in orientations {sorted(orients)}, not one row in R0")
    else:
        passed("tiles", f"{count} tiles in one row at y {rows.pop():.3f} um, all R0")
    channels = [tiles[i + 1][0] - (tiles[i][0] + tile_width) for i in range(count - 1)]
    bad = [channel for channel in channels if channel < 0 or channel > max_channel]
    if bad:
        fail("channels", f"channels {', '.join(f'{c:.2f}' for c in channels)} um, limit 0 to {max_channel:g}")
    else:
        passed("channels", f"channels {min(channels):.2f} to {max(channels):.2f} um, at most {max_channel:g}")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF to the floorplan settings of its level.",
        epilog="Settings are the plain 'set name value' lines of the level's Tcl settings. The tile reads "
               "core_utilization, aspect_ratio, top_signal_layer, pin_edges, pass_band_height and the "
               "column_* keys. The lane reads tile_master, tile_count and max_channel, with the tile's "
               "LEF given by --lef, and top_signal_layer and pin_edges where it sets them.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files for sizes; default: the platform's technology and cell LEFs")
    parser.add_argument("--floorplan-report", help="floorplan report with synthesized_area_um2")
    args = parser.parse_args()

    for path in [args.def_path, args.settings] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: no file {path}")
    settings = read_settings(args.settings)
    design = read_def(args.def_path)

    lefs = list(args.lef)
    platform = os.environ.get("PLATFORM_DIR")
    if platform:
        lefs += glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef"))
        lefs += glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    sizes = read_lef_sizes(lefs)
    for site, *_ in design["rows"]:
        if site not in sizes:
            sizes.update(read_site_sizes(lefs))
            break

    synth_area = None
    if args.floorplan_report:
        text = open(args.floorplan_report).read()
        match = re.search(r"synthesized_area_um2\s+([\d.]+)", text)
        if not match:
            sys.exit(f"check_floorplan: no synthesized_area_um2 in {args.floorplan_report}")
        synth_area = float(match.group(1))

    width, height = check_outline(design, settings)
    check_utilization(design, settings, sizes, synth_area)
    check_pins(design, settings, width, height)
    check_layers(design, settings)
    check_columns(design, settings, width, height, sizes)
    check_row_of_tiles(design, settings, sizes)

    for line in FAILURES:
        print(f"FAIL  {line}")
    print(f"check_floorplan: {args.def_path}: {'FAIL' if FAILURES else 'pass'}")
    return 1 if FAILURES else 0


def read_site_sizes(paths):
    sizes = {}
    for path in paths:
        site = None
        for line in open(path):
            match = re.match(r"\s*SITE\s+(\S+)\s*$", line)
            if match:
                site = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and site:
                sizes[site] = (float(match.group(1)), float(match.group(2)))
                site = None
    return sizes


if __name__ == "__main__":
    sys.exit(main())
