#!/usr/bin/env python3
"""Utilization of a placed layout: standard cells and macros over the core."""

import argparse
import sys

from placed_cells import read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=0.62)
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="largest distance from the target, as a fraction of the core")
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    components, core = read_def(args.def_file, sites)

    # Taps count as cells. Fill and decoupling cells only take up free room.
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for _, master in components:
        if master not in masters:
            missing.add(master)
            continue
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif not kind.startswith("CORE SPACER"):
            cell_area += width * height
    if missing:
        print("masters without LEF: %s" % ", ".join(sorted(missing)[:10]))
        return 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    passed = abs(utilization - args.target) <= args.tolerance
    print("core %.2f x %.2f um = %.0f um2" % (core[2] - core[0], core[3] - core[1], core_area))
    print("standard cells %.0f um2, macros %.0f um2" % (cell_area, macro_area))
    print("utilization %.1f%%, target %.0f%% within %.1f points: %s"
          % (100 * utilization, 100 * args.target, 100 * args.tolerance, "pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
