#!/usr/bin/env python3
"""Power by group and by unit, from the instance table of a sign-off power run.

Sign-off's power check writes power/instances.tsv in its run folder: one line for each leaf
instance with its internal, switching and leakage power in watts, as OpenSTA computed them with
the run's activity. This script sums that table; it computes no power of its own.

Groups, each cell in the first that takes it:
  clock network        clock buffers and inverters of the tree builder and of the designed clock
                       (names clkbuf*, clkload*, clk_*, cts*), and clock gates (ICG cells)
  hold cells           cells that hold repair inserted (names hold*)
  repeaters and buffers  cells that the layout flow inserted for wires, slew, load and the ports
                       (names rebuffer*, split*, wire*, load_slew*, max_length*, input*, output*,
                       buf*, scan_en_tree*, *_buffer)
  pass-through         every other cell under u_pass_through
  flop internal        the internal power of the other registers (their clock pins and state)
  datapath logic       the rest: logic, the registers' switching and leakage, synthesized buffers

A block instance (a hardened tile in the lane) has no power in the table; --block NAME=RUN counts
each instance of the cell NAME with the groups of RUN's table, so that a lane's figures hold the
tiles.
"""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ["clock network", "hold cells", "repeaters and buffers", "pass-through", "flop internal",
          "datapath logic"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLOCK_NAME = re.compile(r"(^|[./])(clkbuf|clkload|clk_|cts)")
HOLD_NAME = re.compile(r"(^|[./])hold\d")
REPEATER_NAME = re.compile(
    r"(^|[./])(rebuffer|split|wire|load_slew|max_length|input|output|buf|scan_en_tree)\d"
    r"|_buffer(_\d+)?$|^scan_en_tree")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
CLOCK_GATE_CELL = re.compile(r"^ICG")


def read_table(path):
    """Rows of (instance, cell, internal, switching, leakage, total) in watts."""
    path = Path(path)
    if not path.is_file():
        sys.exit(f"{path}: no instance table")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"{path}: the first line is not the instance table's header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            sys.exit(f"{path}:{number}: cannot read: {line!r}")
        try:
            values = [float(v) for v in fields[2:]]
        except ValueError:
            sys.exit(f"{path}:{number}: cannot read: {line!r}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            sys.exit(f"{path}:{number}: the parts do not add up to the total")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def unit_of(instance):
    """The first level of hierarchy, without an index: g_field[2].x -> g_field; flat cells -> (flat)."""
    match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?[./]", instance)
    return match.group(1) if match else "(flat)"


def classify(instance, cell):
    """Group of the whole cell, or None for a register outside the first four groups."""
    if CLOCK_NAME.search(instance) or CLOCK_GATE_CELL.match(cell):
        return "clock network"
    if HOLD_NAME.search(instance):
        return "hold cells"
    if REPEATER_NAME.search(instance):
        return "repeaters and buffers"
    if unit_of(instance) == "u_pass_through":
        return "pass-through"
    return None


def breakdown(rows):
    """Watts by group and by unit, cells by group, and block instances by cell."""
    groups = defaultdict(float)
    units = defaultdict(float)
    cells = defaultdict(int)
    blocks = defaultdict(list)
    for instance, cell, internal, switching, leakage, total in rows:
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and total == 0.0:
            continue
        if not cell.endswith(("_R", "_L", "_SL")):
            blocks[cell].append(instance)
            continue
        group = classify(instance, cell)
        units[unit_of(instance) if group in (None, "pass-through") else f"({group})"] += total
        if group is not None:
            groups[group] += total
            cells[group] += 1
        elif SEQUENTIAL_CELL.match(cell):
            groups["flop internal"] += internal
            groups["datapath logic"] += switching + leakage
            cells["flop internal"] += 1
        else:
            groups["datapath logic"] += total
            cells["datapath logic"] += 1
    return groups, units, cells, blocks


def summarize(table, blocks_given):
    rows = read_table(table)
    groups, units, cells, blocks = breakdown(rows)
    own_w = sum(groups.values())
    result = {"table": str(table), "own_mw": own_w * 1e3,
              "groups_mw": {g: groups[g] * 1e3 for g in GROUPS},
              "units_mw": {u: w * 1e3 for u, w in sorted(units.items(), key=lambda kv: -kv[1])},
              "cells": {g: cells[g] for g in GROUPS}, "blocks": {}}
    total_groups = dict(result["groups_mw"])
    for cell, instances in sorted(blocks.items()):
        if cell not in blocks_given:
            sys.exit(f"{table}: {len(instances)} instances of {cell} have no power here; "
                     f"give --block {cell}=RUN")
        block = summarize(blocks_given[cell], {})
        count = len(instances)
        result["blocks"][cell] = {"instances": count, "each_mw": block["own_mw"],
                                  "groups_mw": block["groups_mw"], "cells": block["cells"]}
        for g in GROUPS:
            total_groups[g] += count * block["groups_mw"][g]
    result["total_mw"] = sum(total_groups.values())
    result["total_groups_mw"] = total_groups
    return result


def table_path(run):
    run = Path(run)
    return run / "power" / "instances.tsv" if run.is_dir() else run


def render(result, name):
    out = [f"power by group, {name} (mW, from {result['table']})", ""]
    blocks = result["blocks"]
    heads = ["group", "own cells", "own mW"]
    for cell, block in blocks.items():
        heads += [f"{cell} mW each", f"{cell} x{block['instances']} mW"]
    heads.append("total mW")
    out.append(" | ".join(heads))
    for g in GROUPS:
        line = [g, str(result["cells"][g]), f"{result['groups_mw'][g]:.3f}"]
        for block in blocks.values():
            line += [f"{block['groups_mw'][g]:.3f}", f"{block['instances'] * block['groups_mw'][g]:.2f}"]
        line.append(f"{result['total_groups_mw'][g]:.2f}")
        out.append(" | ".join(line))
    line = ["all", str(sum(result["cells"].values())), f"{result['own_mw']:.3f}"]
    for block in blocks.values():
        line += [f"{block['each_mw']:.3f}", f"{block['instances'] * block['each_mw']:.2f}"]
    line.append(f"{result['total_mw']:.2f}")
    out.append(" | ".join(line))
    out += ["", f"power by unit, {name}'s own cells (mW)", ""]
    for unit, mw in result["units_mw"].items():
        out.append(f"{unit} | {mw:.3f}")
    return "\n".join(out) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="a sign-off run folder (or its power/instances.tsv)")
    parser.add_argument("--name", default=None, help="name for the report")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="count each instance of CELL with the table of RUN")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args(argv)
    blocks = {}
    for item in args.block:
        if "=" not in item:
            parser.error(f"--block {item}: expected CELL=RUN")
        cell, run = item.split("=", 1)
        blocks[cell] = table_path(run)
    result = summarize(table_path(args.run), blocks)
    sys.stdout.write(render(result, args.name or Path(args.run).name))
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
