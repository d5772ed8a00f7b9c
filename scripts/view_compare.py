#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

COLUMNS = ["side", "corner", "clock_slew_ps", "data_slew_ps", "load_ff", "derate", "kind", "port", "value_ps"]
INPUT_KINDS = ("setup", "hold")
OUTPUT_KINDS = ("clock_to_output_max", "clock_to_output_min", "slew_max", "slew_min")
GROUPS = [
    ("adc_", "adc_*"), ("xn_", "xn_*"), ("bias_", "bias_*"), ("nco_", "nco_*"), ("frm_in", "frm_in*"),
    ("rst_n", "rst_n"), ("scan_in", "scan_*"), ("xo_", "xo_*"), ("bsum_", "bsum_*"), ("fld_", "fld_*"),
    ("frm_out", "frm_out*"), ("scan_out", "scan_out*"),
]
# A view that is smaller than the netlist is optimistic for these kinds, larger for the rest.
SMALLER_IS_OPTIMISTIC = {"setup", "hold", "clock_to_output_max"}


class CompareError(Exception):
    pass


def group_of(port):
    for prefix, name in GROUPS:
        if port.startswith(prefix):
            return name
    raise CompareError(f"port {port} is in no known group")


def read_side(path, side):
    if not path.is_file():
        raise CompareError(f"no file {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CompareError(f"{path}:1: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CompareError(f"{path}:{number}: cannot parse '{line}'")
        row_side, corner, clock_slew, data_slew, load, derate, kind, port, value = fields
        if row_side != side or derate not in ("on", "off") or kind not in INPUT_KINDS + OUTPUT_KINDS:
            raise CompareError(f"{path}:{number}: cannot parse '{line}'")
        try:
            case = (float(clock_slew), float(data_slew), float(load))
            number_value = None if value == "none" else float(value)
        except ValueError:
            raise CompareError(f"{path}:{number}: cannot parse '{line}'") from None
        key = (corner, case, derate, kind, port)
        if key in rows:
            raise CompareError(f"{path}:{number}: {kind} of {port} given twice")
        rows[key] = number_value
    if not rows:
        raise CompareError(f"{path}: no measurements")
    return rows


def compare(netlist, view, limit):
    if netlist.keys() != view.keys():
        missing = sorted(netlist.keys() ^ view.keys())
        raise CompareError(f"{len(missing)} measurements on one side only, first {missing[0]}")
    groups = {}
    for key in sorted(netlist):
        corner, case, derate, kind, port = key
        entry = groups.setdefault((corner, case, derate, kind, group_of(port)), {
            "ports": 0, "untimed": [], "one_side": [], "over": 0, "worst": None, "low": None, "high": None})
        entry["ports"] += 1
        netlist_value, view_value = netlist[key], view[key]
        if netlist_value is None and view_value is None:
            entry["untimed"].append(port)
            continue
        if netlist_value is None or view_value is None:
            entry["one_side"].append(port)
            continue
        difference = view_value - netlist_value
        if abs(difference) > limit:
            entry["over"] += 1
        optimism = -difference if kind in SMALLER_IS_OPTIMISTIC else difference
        if entry["worst"] is None or optimism > entry["worst"][0]:
            entry["worst"] = (optimism, port, netlist_value, view_value)
        entry["low"] = difference if entry["low"] is None else min(entry["low"], difference)
        entry["high"] = difference if entry["high"] is None else max(entry["high"], difference)
    return groups


def main():
    parser = argparse.ArgumentParser(
        description="Compare a tile's Liberty view with its netlist and SPEF; differences are view minus netlist.")
    parser.add_argument("--netlist", type=Path, nargs="+", required=True)
    parser.add_argument("--view", type=Path, nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=3.0, help="ps")
    parser.add_argument("--derate", choices=["on", "off", "both"], default="both")
    arguments = parser.parse_args()

    try:
        netlist, view = {}, {}
        for path in arguments.netlist:
            netlist.update(read_side(path, "netlist"))
        for path in arguments.view:
            view.update(read_side(path, "view"))
        groups = compare(netlist, view, arguments.limit)
    except CompareError as error:
        print(f"view compare ERROR: {error}", file=sys.stderr)
        return 2

    print(f"{'corner':6} {'case':>12} {'derate':6} {'kind':20} {'group':10} {'ports':>5} {'over':>5} "
          f"{'lowest':>7} {'highest':>7}  most optimistic (netlist, view)")
    failed = 0
    for (corner, case, derate, kind, group), entry in sorted(groups.items()):
        if arguments.derate != "both" and derate != arguments.derate:
            continue
        worst = entry["worst"]
        detail = "untimed on both sides" if worst is None else \
            f"{worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})"
        if entry["one_side"]:
            detail += f"; timed on one side only: {', '.join(entry['one_side'][:4])}"
        if entry["untimed"] and worst is not None:
            detail += f"; untimed on both sides: {', '.join(entry['untimed'][:4])}"
        low = "-" if entry["low"] is None else f"{entry['low']:.1f}"
        high = "-" if entry["high"] is None else f"{entry['high']:.1f}"
        stimulus = "/".join(f"{number:g}" for number in case)
        print(f"{corner:6} {stimulus:>12} {derate:6} {kind:20} {group:10} {entry['ports']:5d} {entry['over']:5d} "
              f"{low:>7} {high:>7}  {detail}")
        if not kind.startswith("slew") and (entry["over"] or entry["one_side"] or entry["untimed"]):
            failed += 1
    verdict = "FAIL" if failed else "PASS"
    print(f"view compare {verdict}: {failed} groups differ by more than {arguments.limit:g} ps or have untimed ports")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
