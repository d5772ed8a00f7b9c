#!/usr/bin/env python3
"""Table of the patched lane's paths through the ECO, from one report a corner and mode."""
import argparse
import json
import re
import sys

ENDPOINT = re.compile(r"^endpoint (\S+) setup_ps (-?[\d.]+) hold_ps (-?[\d.]+)$")
THROUGH = re.compile(r"^through_patch setup_ps (-?[\d.]+) hold_ps (-?[\d.]+)$")


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"eco paths: {error}")
    if not lines or not re.match(r"^corner \S+ mode \S+$", lines[0]):
        raise SystemExit(f"eco paths: {path} has no corner and mode line")
    result = {"endpoints": {}, "through": None, "count": None}
    for line in lines[1:]:
        if match := ENDPOINT.match(line):
            result["endpoints"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := THROUGH.match(line):
            result["through"] = (float(match.group(1)), float(match.group(2)))
        elif match := re.match(r"^endpoints (\d+)$", line):
            result["count"] = int(match.group(1))
        else:
            raise SystemExit(f"eco paths: unparsed line in {path}: {line}")
    if result["through"] is None or result["count"] != len(result["endpoints"]) or not result["endpoints"]:
        raise SystemExit(f"eco paths: {path} is incomplete")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="MODE_CORNER=PATH")
    parser.add_argument("--json")
    args = parser.parse_args()
    table = {}
    failures = []
    for entry in args.reports:
        key, _, path = entry.partition("=")
        report = read_report(path)
        table[key] = report
        setup, hold = report["through"]
        worst_setup = min([setup] + [value[0] for value in report["endpoints"].values()])
        worst_hold = min([hold] + [value[1] for value in report["endpoints"].values()])
        print(f"{key:10s} setup {worst_setup:8.1f} ps  hold {worst_hold:8.1f} ps  ({len(report['endpoints'])} endpoints)")
        if worst_setup < 0 or worst_hold < 0:
            failures.append(key)
    if args.json:
        json.dump(table, open(args.json, "w"), indent=1)
    if failures:
        sys.exit(f"eco paths FAIL: negative slack in {', '.join(failures)}")
    print("eco paths PASS")


if __name__ == "__main__":
    main()
