#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][\w$]*)\s*;\s*$")


def read_ports(netlist, top):
    lines = Path(netlist).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(rf"^\s*module\s+{re.escape(top)}\b", line)), None)
    if start is None:
        sys.exit(f"{netlist}: no module {top}")
    header = ""
    index = start
    while ";" not in header:
        if index == len(lines):
            sys.exit(f"{netlist}: the header of {top} does not end")
        header += lines[index]
        index += 1
    names = re.findall(r"[A-Za-z_][\w$]*", header.split("(", 1)[1].split(")", 1)[0])
    ports = []
    for line in lines[index:]:
        match = DECLARATION.match(line)
        if not match:
            if ports:
                break
            continue
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    declared = [name for _, _, name in ports]
    if sorted(declared) != sorted(names):
        sys.exit(f"{netlist}: {top} declares {len(declared)} ports and lists {len(names)}")
    return ports


def main():
    parser = argparse.ArgumentParser(description="A top module around one instance of a block, under the block's "
                                     "own port names, so that its Liberty model reads the block's SDC.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    names = [name for _, _, name in ports]
    lines = [f"module {args.wrapper} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} model (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {args.wrapper} around {args.top}, {len(ports)} ports")


if __name__ == "__main__":
    main()
