#!/usr/bin/env python3
"""Check that the virus run's power bounds the power of every other workload's run."""
import argparse
import json
import sys
from pathlib import Path


def power_mw(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        sys.exit(f"{run}: no report.json")
    try:
        figures = json.loads(report.read_text())["figures"]
        return float(figures["power_mw"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError):
        sys.exit(f"{report}: no power_mw figure")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--virus", required=True, help="the sign-off run with the virus workload")
    parser.add_argument("runs", nargs="+", help="runs of the other workloads")
    args = parser.parse_args(argv)
    virus = power_mw(args.virus)
    print(f"{Path(args.virus).name}: {virus:.3f} mW (virus)")
    over = []
    for run in args.runs:
        value = power_mw(run)
        margin = 100.0 * (virus - value) / virus
        print(f"{Path(run).name}: {value:.3f} mW, {margin:.1f}% below the virus")
        if value > virus:
            over.append(Path(run).name)
    if over:
        print(f"power bound FAIL: {', '.join(over)} above the virus")
        return 1
    print("power bound PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
