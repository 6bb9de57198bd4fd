#!/usr/bin/env python3
"""Workload power by group and by unit from a sign-off run's power folder.

The groups are sign-off's own (SRAM, clock network, registers, logic). Units
take the standard cells' power from sign-off's per-instance table. Synthesized
logic and flow-inserted buffers carry no unit in their names, so each goes to
the unit of the nearest named register or macro in the netlist.
"""
import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CLOCK_TREE = re.compile(r"^(clk_|ring_clk_|clkbuf_|eco_clock_repeater_)")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+|cov\d|weight\d|scratch)\.")
GROUPS = [
    ("SRAM", "macro_power_mw"),
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("logic", "combinational_power_mw"),
]
LOCAL_FANOUT = 32
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tap|decap)")

INSTANCE = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    nets = collections.defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for master, name, body in INSTANCE.findall(text):
        name = plain(name)
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            nets[plain(net)].append((name, pin in OUTPUT_PINS))
    return cells, nets


def unit_of(name, cells):
    if CLOCK_TREE.match(name):
        return "clock tree"
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if "$_" in name:
        return "top level"
    return None


def assign_units(cells, nets):
    units = {}
    neighbours = collections.defaultdict(list)
    for members in nets.values():
        if len(members) > LOCAL_FANOUT + 1:
            continue
        names = [name for name, _ in members]
        for name in names:
            neighbours[name].extend(other for other in names if other != name)
    frontier = []
    for name in cells:
        unit = unit_of(name, cells)
        if unit is not None:
            units[name] = unit
            if unit != "clock tree":
                frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for other in neighbours[name]:
                if other not in units:
                    units[other] = units[name]
                    following.append(other)
        frontier = following
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="sign-off power folder (instances.tsv)")
    parser.add_argument("report", help="sign-off report.json")
    parser.add_argument("netlist", help="the signed-off netlist")
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    cells, nets = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"no cell instances read from {args.netlist}")
    units = assign_units(cells, nets)

    power = collections.Counter()
    count = collections.Counter()
    unread = 0
    with open(f"{args.power_dir}/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"unexpected header in instances.tsv: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"unparsed line in instances.tsv: {line.strip()}")
            name, master, total = fields[0], fields[1], float(fields[-1])
            if master.startswith("sky130_sram"):
                continue
            if name not in cells and PHYSICAL.match(master):
                power["taps and fill"] += total * 1e3
                count["taps and fill"] += 1
                continue
            if name not in cells:
                unread += 1
                continue
            unit = units.get(name, "unassigned")
            power[unit] += total * 1e3
            count[unit] += 1
    if unread:
        sys.exit(f"{unread} instances of the power table are not in the netlist")

    print("| group | mW |")
    print("|---|---|")
    for label, key in GROUPS:
        print(f"| {label} | {figures[key]:.1f} |")
    print(f"| total | {figures['power_mw']:.1f} |")
    print()
    print("| unit (standard cells) | cells | mW |")
    print("|---|---|---|")
    for unit, value in power.most_common():
        print(f"| {unit} | {count[unit]} | {value:.2f} |")
    print(f"| all standard cells | {sum(count.values())} | {sum(power.values()):.2f} |")


if __name__ == "__main__":
    main()
