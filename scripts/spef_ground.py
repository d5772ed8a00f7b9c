#!/usr/bin/env python3
"""Write a SPEF file with every coupling capacitor grounded on the node of the net that lists it.

OpenSTA grounds coupling capacitors when it reads a SPEF (a reduction factor of 1), but under
read_spef -path it drops those that touch a block's port node, which can be several fF on a pin
next to other pins. Grounded beforehand, the file reads the same alone and under an instance.
"""
import argparse
import os
import sys


class SpefError(Exception):
    pass


def owns(node, net, connections):
    return node in connections or node.split(":")[0] == net


def ground(lines, counts):
    net = None
    section = None
    connections = set()
    grounded = 0
    nets = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        keyword = fields[0] if fields else ""
        if keyword == "*D_NET":
            if net is not None:
                raise SpefError(f"line {number}: {net} has no *END")
            if len(fields) < 3:
                raise SpefError(f"line {number}: cannot read {line.strip()}")
            net, section, connections = fields[1], None, set()
            nets += 1
        elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = keyword
        elif keyword == "*END":
            net, section = None, None
        elif net is not None and section == "*CONN" and keyword in ("*P", "*I"):
            connections.add(fields[1])
        elif net is not None and section == "*CAP" and fields:
            if len(fields) == 4:
                first, second = fields[1], fields[2]
                if owns(first, net, connections):
                    node = first
                elif owns(second, net, connections):
                    node = second
                else:
                    raise SpefError(f"line {number}: neither node of a capacitor is on {net}: {line.strip()}")
                line = f"{fields[0]} {node} {fields[3]}\n"
                grounded += 1
            elif len(fields) != 3:
                raise SpefError(f"line {number}: cannot read the capacitor {line.strip()}")
        yield line
    if net is not None:
        raise SpefError(f"{net} has no *END")
    if not nets:
        raise SpefError("no *D_NET in the file")
    counts.update(nets=nets, grounded=grounded)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()
    counts = {}
    try:
        with open(args.spef) as source, open(args.out + ".part", "w") as out:
            out.writelines(ground(source, counts))
        os.replace(args.out + ".part", args.out)
    except (OSError, SpefError) as error:
        sys.exit(f"spef_ground: {error}")
    print(f"{args.out}: {counts['grounded']} coupling capacitors grounded on {counts['nets']} nets")


if __name__ == "__main__":
    main()
