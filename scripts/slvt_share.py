#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed layout."""

import argparse
import collections
import sys

from placed_cells import read_def, read_lef

# Taps, fill and decoupling cells hold no logic and are not counted.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
THRESHOLDS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def threshold(master):
    for suffix, name in THRESHOLDS.items():
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share of cells")
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    components, _ = read_def(args.def_file, sites)

    counts = collections.Counter()
    areas = collections.Counter()
    unknown = set()
    for _, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind, width, height = masters[master]
        if kind.startswith("BLOCK") or kind.startswith(PHYSICAL_CLASSES):
            continue
        flavor = threshold(master)
        if flavor is None:
            unknown.add(master)
            continue
        counts[flavor] += 1
        areas[flavor] += width * height

    if unknown:
        print("cells of unknown threshold or without LEF: %s" % ", ".join(sorted(unknown)[:10]))
        return 1
    total = sum(counts.values())
    if total == 0:
        print("no standard cells in %s" % args.def_file)
        return 1

    print("%-5s %8s %7s %10s" % ("Vt", "cells", "share", "area_um2"))
    for flavor in ("RVT", "LVT", "SLVT"):
        print("%-5s %8d %6.1f%% %10.2f" % (flavor, counts[flavor], 100.0 * counts[flavor] / total, areas[flavor]))
    share = counts["SLVT"] / total
    passed = share <= args.limit
    print("SLVT share %.1f%% of %d cells, limit %.0f%%: %s"
          % (100 * share, total, 100 * args.limit, "pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
