#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+(\\\S+|\w+)\s*\(", re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of all cells of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-percent", type=float, default=25.0)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"slvt_share: {error}")

    counts = Counter(FLAVOURS[match.group(2)] for match in CELL.finditer(text))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: no ASAP7 cell found in {args.netlist}")

    share = 100.0 * counts["SLVT"] / total
    flavours = ", ".join(f"{name} {counts[name]}" for name in FLAVOURS.values() if counts[name])
    verdict = "pass" if share <= args.max_percent else "FAIL"
    print(f"slvt_share: {args.netlist}: {total} cells ({flavours}), "
          f"SLVT {share:.1f}% against at most {args.max_percent:g}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
