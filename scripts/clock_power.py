#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
COLUMNS = ["internal", "switching", "leakage", "total"]
PARTS = ["clock network", "registers", "pass-through registers", "rest"]

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
DESIGN_LINE = re.compile(r"design (\S+)$")
CLOCK_LINE = re.compile(rf"clock (\S+) period ({NUMBER})$")
PARASITICS_LINE = re.compile(r"parasitics unannotated_drivers (\d+) with_loads (\d+)$")
COUNT_LINE = re.compile(r"instances blocks (\d+) pass_through_registers (\d+)$")
SECTION_LINE = re.compile(r"== (design|blocks|pass_through_registers)$")
GROUP_LINE = re.compile(rf"(\w+) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}) +{NUMBER}%$")
INSTANCE_LINE = re.compile(rf" *({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}) +(\S+)$")
SHARE_LINE = re.compile(rf" +{NUMBER}% +{NUMBER}% +{NUMBER}%$")
TABLE_LINE = re.compile(r"((?:Group)? *Internal +Switching +Leakage +Total"
                        r"| *Power +Power +Power +Power \(Watts\)|-+)$")


def fail(path, message):
    sys.exit(f"clock power FAIL: {path}: {message}")


def watts(match, first=2):
    return dict(zip(COLUMNS, (float(match.group(index)) for index in range(first, first + 4))))


def read_report(path):
    """The session's own lines and the timer's power tables, every line accounted for."""
    path = Path(path)
    if not path.is_file():
        fail(path, "no report")
    report = {"design": None, "clocks": {}, "parasitics": None, "counts": None, "groups": {},
              "blocks": {}, "pass_through_registers": {}}
    section = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip():
            continue
        if match := DESIGN_LINE.match(line):
            report["design"] = match.group(1)
        elif match := CLOCK_LINE.match(line):
            report["clocks"][match.group(1)] = float(match.group(2))
        elif match := PARASITICS_LINE.match(line):
            report["parasitics"] = {"unannotated": int(match.group(1)), "with_loads": int(match.group(2))}
        elif match := COUNT_LINE.match(line):
            report["counts"] = {"blocks": int(match.group(1)), "pass_through_registers": int(match.group(2))}
        elif match := SECTION_LINE.match(line):
            section = match.group(1)
        elif TABLE_LINE.match(line) or (section == "design" and SHARE_LINE.match(line)):
            continue
        elif section == "design" and (match := GROUP_LINE.match(line)):
            name = match.group(1)
            if name not in GROUPS + ["Total"] or name in report["groups"]:
                fail(path, f"line {number}: unexpected group {name}")
            report["groups"][name] = watts(match)
        elif section in ("blocks", "pass_through_registers") and (match := INSTANCE_LINE.match(line)):
            report[section][match.group(5)] = watts(match, first=1)
        else:
            fail(path, f"line {number}: cannot read: {line!r}")

    if report["design"] is None or report["counts"] is None or report["parasitics"] is None:
        fail(path, "no design, parasitics or instance count line")
    if report["parasitics"]["with_loads"]:
        fail(path, f"{report['parasitics']['with_loads']} drivers with loads have no parasitics")
    missing = [name for name in GROUPS + ["Total"] if name not in report["groups"]]
    if missing:
        fail(path, f"no group line for {', '.join(missing)}")
    # The timer rounds each group on its own, and its leakage total differs from the groups' sum
    # by about 1 nW on the lane, so the sums are held to 1e-4 of the level's power.
    margin = 1e-4 * report["groups"]["Total"]["total"]
    for column in COLUMNS:
        total = sum(report["groups"][name][column] for name in GROUPS)
        if abs(total - report["groups"]["Total"][column]) > margin:
            fail(path, f"the groups' {column} power does not add up to the total")
    for section in ("blocks", "pass_through_registers"):
        if len(report[section]) != report["counts"][section]:
            fail(path, f"{len(report[section])} {section} lines for {report['counts'][section]} instances")
    return report


def parts(report, path):
    """Watts of each part of one level, without its blocks."""
    groups = report["groups"]
    if groups["Sequential"]["switching"] > 0 or groups["Combinational"]["switching"] > 0:
        fail(path, "data nets switch, so the activity did not hold them still")
    for name, power in report["blocks"].items():
        if power["total"] != 0:
            fail(path, f"block {name} draws power in this session and would count twice")
    through = {column: sum(power[column] for power in report["pass_through_registers"].values())
               for column in COLUMNS}
    registers = {column: groups["Sequential"][column] - through[column] for column in COLUMNS}
    if registers["total"] < 0:
        fail(path, "the pass-through registers draw more than all registers")
    rest = {column: sum(groups[name][column] for name in ("Combinational", "Macro", "Pad"))
            for column in COLUMNS}
    return dict(zip(PARTS, [groups["Clock"], registers, through, rest]))


def milliwatts(power):
    return {column: 1e3 * value for column, value in power.items()}


def summarize(tile_path, lane_path, tiles):
    tile = read_report(tile_path)
    lane = read_report(lane_path)
    if tile["counts"]["blocks"]:
        fail(tile_path, f"the tile holds {tile['counts']['blocks']} blocks")
    if lane["counts"]["blocks"] != tiles:
        fail(lane_path, f"{lane['counts']['blocks']} tile instances, not {tiles}")

    levels = {"tile": parts(tile, tile_path), "top": parts(lane, lane_path)}
    levels["lane"] = {part: {column: tiles * levels["tile"][part][column] + levels["top"][part][column]
                             for column in COLUMNS} for part in PARTS}
    result = {"tile": tile["design"], "lane": lane["design"], "tiles": tiles,
              "clock_periods_ps": {**tile["clocks"], **lane["clocks"]}, "levels": {}}
    for level, power in levels.items():
        figures = {part: milliwatts(power[part]) for part in PARTS}
        total = {column: sum(figures[part][column] for part in PARTS) for column in COLUMNS}
        result["levels"][level] = {"parts_mw": figures, "total_mw": total}
    return result


def table(result):
    names = {"tile": f"{result['tile']} (each)", "top": f"{result['lane']} top",
             "lane": f"{result['lane']} ({result['tiles']} x tile + top)"}
    header = f"{'level':<28} {'part':<24} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"
    lines = ["clock-only power at TT (mW), clocks " + ", ".join(
        f"{name} {period:g} ps" for name, period in result["clock_periods_ps"].items()), header]
    for level, figures in result["levels"].items():
        for part in PARTS + ["total"]:
            power = figures["total_mw"] if part == "total" else figures["parts_mw"][part]
            values = " ".join(f"{power[column]:9.3f}" for column in COLUMNS)
            lines.append(f"{names[level]:<28} {part:<24} {values}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Clock-only power of the tile, the lane's top and the lane.")
    parser.add_argument("--tile", required=True, help="report of the tile's session")
    parser.add_argument("--lane", required=True, help="report of the lane's session")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances in the lane")
    parser.add_argument("--json", required=True, help="output file")
    args = parser.parse_args(argv)
    result = summarize(args.tile, args.lane, args.tiles)
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    print(table(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
