#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

NUMBERS = ["worst_slack_ps", "tns_ps", "crossing_worst_slack_ps", "crossing_paths"]
REPORTS = ["summary.rpt", "worst_path.rpt", "crossing.rpt", "crossing_path.rpt"]


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    build = Path(args.build)
    problems = []
    rows = [f"{'mode':<6} {'corner':<6} {'check':<6} {'worst_ps':>9} {'tns_ps':>10} {'crossing_ps':>12}  worst crossing path"]
    inputs = None
    for mode in args.modes:
        for corner in args.corners:
            session = build / f"{mode}_{corner}"
            missing = [name for name in REPORTS if not (session / name).is_file() or not (session / name).stat().st_size]
            if missing:
                problems.append(f"{mode} {corner}: no {', '.join(missing)}")
                rows.append(f"{mode:<6} {corner:<6} {'-':<6} {'-':>9} {'-':>10} {'-':>12}  reports missing")
                continue
            values = read_summary(session / "summary.rpt")
            try:
                worst, tns, crossing, count = (float(values[key]) for key in NUMBERS)
            except (KeyError, ValueError) as error:
                problems.append(f"{mode} {corner}: summary unreadable ({error})")
                continue
            lines = (session / "crossing.rpt").read_text().splitlines()
            if len(lines) < 2 or len(lines) - 1 != int(count):
                problems.append(f"{mode} {corner}: crossing.rpt holds {len(lines) - 1} paths, the summary {int(count)}")
                continue
            path = lines[1].split()
            rows.append(f"{mode:<6} {corner:<6} {values['check']:<6} {worst:>9.1f} {tns:>10.1f} {crossing:>12.1f}  "
                        f"{path[1]} to {path[2]}")
            if worst < 0:
                problems.append(f"{mode} {corner}: {values['check']} slack {worst:.1f} ps")
            inputs = inputs or values

    if inputs:
        rows.append("")
        for key in ["lane_netlist", "lane_spef", "lane_source", "tile_netlist", "tile_spef", "tile_source", "clocks"]:
            rows.append(f"{key:<13} {inputs.get(key, '?')}")
        if "placement" in (inputs.get("lane_source"), inputs.get("tile_source")):
            rows.append("note: parasitics of a placed level are estimated from its placement, not extracted")
    rows += problems
    rows.append(f"flat timing {'FAIL' if problems else 'PASS'}")
    (build / "summary.rpt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
