#!/usr/bin/env python3
"""RC connectivity of a SPEF: every net's pins must lie in one RC network.

A net whose driver and loads fall into separate resistor networks is timed
as if its loads hung on no wire. The router can leave such nets when it
routes around wires read back from a database, so the ECO stage checks its
own extraction with this script. Exit 0 when every net is whole, 1 when some
are not (they are listed), 2 when the file cannot be read or holds no net.
"""
import argparse
import sys


def broken_nets(lines):
    """Yield (net name, number of pin groups) for each net cut apart."""
    names = {}
    net = None
    section = None
    pins = []
    parent = {}

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def finish():
        if net is None or len(pins) < 2:
            return None
        groups = {root(pin) for pin in pins}
        if len(groups) > 1:
            return (names.get(net, net), len(groups))
        return None

    count = 0
    in_map = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        head = fields[0]
        if head == "*NAME_MAP":
            in_map = True
            continue
        if in_map and head.startswith("*") and head[1:].isdigit() and len(fields) == 2:
            names[head] = fields[1]
            continue
        in_map = False
        if head == "*D_NET":
            result = finish()
            if result:
                yield result
            if len(fields) < 3:
                raise ValueError(f"unparsed line: {line.strip()}")
            net = fields[1]
            section = None
            pins = []
            parent = {}
            count += 1
            continue
        if head in ("*CONN", "*CAP", "*RES"):
            section = head
            continue
        if head == "*END":
            continue
        if net is None:
            continue
        if section == "*CONN" and head in ("*I", "*P"):
            pins.append(fields[1])
            parent.setdefault(fields[1], fields[1])
        elif section == "*RES":
            if len(fields) < 4:
                raise ValueError(f"unparsed line: {line.strip()}")
            first, second = fields[1], fields[2]
            parent.setdefault(first, first)
            parent.setdefault(second, second)
            a, b = root(first), root(second)
            if a != b:
                parent[a] = b
    result = finish()
    if result:
        yield result
    if count == 0:
        raise ValueError("no *D_NET in the file")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--listed", type=int, default=20, help="nets listed for each file")
    args = parser.parse_args()
    status = 0
    for path in args.spef:
        try:
            with open(path) as handle:
                broken = list(broken_nets(handle))
        except (OSError, ValueError) as error:
            print(f"SPEF CHECK FAILED: {path}: {error}")
            return 2
        if broken:
            status = max(status, 1)
            print(f"SPEF CHECK FAILED: {path}: {len(broken)} nets with their pins in more than one RC network")
            for name, groups in broken[: args.listed]:
                print(f"  {name}: {groups} pin groups")
        else:
            print(f"SPEF CHECK PASSED: {path}: every net's pins in one RC network")
    return status


if __name__ == "__main__":
    sys.exit(main())
