#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit, from the path that starts each instance name."""

import re
import sys
from collections import Counter

# The groups of the plan's cell budget, by unit instance name.
GROUPS = [
    ("ports and queues", re.compile(r"u_port_[ab]$")),
    ("tracker and admission", re.compile(r"u_tracker$|u_attributes$|u_admission$")),
    ("buffer path, ECC, packetizer", re.compile(r"u_ingress$|u_buffer_[ab]$|u_release_[ab](_write)?$|u_packetizer$")),
    ("ring and rest", re.compile(r".")),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^fake")


def main():
    if len(sys.argv) != 2:
        print("usage: count_cells.py NETLIST")
        return 2
    cells = Counter()
    flops = Counter()
    macros = Counter()
    with open(sys.argv[1]) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            unit = name.split(".")[0] if "." in name else "(top)"
            if MACRO.match(master):
                macros[unit] += 1
            elif FLOP.match(master):
                flops[unit] += 1
            else:
                cells[unit] += 1
    if not cells and not flops:
        print("count_cells: no cells found in %s" % sys.argv[1])
        return 2

    print("%-28s %8s %8s %8s %6s" % ("unit", "cells", "flops", "gates", "macros"))
    for unit in sorted(set(cells) | set(flops) | set(macros)):
        print("%-28s %8d %8d %8d %6d" % (unit, cells[unit] + flops[unit], flops[unit], cells[unit], macros[unit]))
    print("%-28s %8d %8d %8d %6d" % ("all", sum(cells.values()) + sum(flops.values()),
                                     sum(flops.values()), sum(cells.values()), sum(macros.values())))
    print()
    grouped = {}
    for unit in set(cells) | set(flops):
        for group, pattern in GROUPS:
            if pattern.match(unit):
                total = grouped.setdefault(group, [0, 0])
                total[0] += flops[unit]
                total[1] += cells[unit]
                break
    print("%-30s %8s %8s %8s" % ("group", "flops", "gates", "cells"))
    for group, _ in GROUPS:
        flop_count, gate_count = grouped.get(group, [0, 0])
        print("%-30s %8d %8d %8d" % (group, flop_count, gate_count, flop_count + gate_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
