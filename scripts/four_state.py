#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Outputs that the bench must have watched, by level.
WATCHED = {
    "lane": ["fld_valid", "apb_pready", "apb_pslverr", "apb_prdata"] + [f"scan_out[{chain}]" for chain in range(9)],
    "tile": ["xo_valid", "bsum_valid", "fld_valid", "bsum_data"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(WATCHED), required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    log = Path(args.log)
    if not log.is_file():
        print(f"four state FAIL: no log {log}", file=sys.stderr)
        return 1

    signals = {}
    notes = []
    verdict = None
    for line in log.read_text().splitlines():
        row = re.match(r"^SIGNAL (\S+) checks (\d+) unknown (\d+)$", line)
        if row:
            signals[row.group(1)] = (int(row.group(2)), int(row.group(3)))
        elif line.startswith(("UNKNOWN ", "NOT REACHED")):
            notes.append(line)
        elif line.startswith("FOUR STATE "):
            verdict = line.split()[2]

    failed = verdict != "PASS"
    rows = [f"{'output':<16} {'checks':>7} {'unknown':>8}"]
    for name in WATCHED[args.level]:
        if name not in signals:
            rows.append(f"{name:<16} {'-':>7} {'-':>8}  not watched")
            failed = True
            continue
        checks, unknown = signals[name]
        failed |= checks == 0 or unknown > 0
        rows.append(f"{name:<16} {checks:>7} {unknown:>8}")
    rows += notes[:20]
    rows.append(f"four state {'FAIL' if failed else 'PASS'}: {args.level}, bench said {verdict or 'nothing'}")
    Path(args.report).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
