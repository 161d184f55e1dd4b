#!/usr/bin/env python3
"""Utilization of a placed layout: standard cells and macros over the core."""

import argparse
import sys

from flow_settings import read_settings
from placed_cells import read_def, read_lef


def measure(def_file, lef_files):
    """Cell and macro area in um2, the core box in um and the utilization."""
    masters, sites = read_lef(lef_files)
    components, core = read_def(def_file, sites)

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
        raise ValueError("masters without LEF: %s" % ", ".join(sorted(missing)[:10]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {"cells": cell_area, "macros": macro_area, "core": core, "core_area": core_area,
            "utilization": (cell_area + macro_area) / core_area}


# A miss that signoff/pending lists under this key passes and shows the
# row's reason. A row without a reason can't be judged. The key names no
# design, since the sign-off takes every key on the design's name for one
# of its own checks.
PENDING_KEY = "floorplan:utilization"


def pending_reason(path, key=PENDING_KEY):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split(None, 1)
            if not words or words[0] != key:
                continue
            if len(words) < 2 or not words[1].strip():
                raise ValueError("%s:%d: row %s has no reason" % (path, number, key))
            return words[1].strip()
    return None


def within_target(utilization, settings):
    return abs(utilization - settings["utilization_target"]) <= settings["utilization_tolerance"]


def target_text(settings):
    return "target %.0f%% within %.1f points" % (100 * settings["utilization_target"],
                                                  100 * settings["utilization_tolerance"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, which hold the target")
    parser.add_argument("--pending", required=True, help="the pending list, which may list a miss")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    try:
        layout = measure(args.def_file, args.lef)
        reason = pending_reason(args.pending)
    except (OSError, ValueError) as error:
        print(error)
        return 2

    core = layout["core"]
    passed = within_target(layout["utilization"], settings)
    print("core %.2f x %.2f um = %.0f um2" % (core[2] - core[0], core[3] - core[1], layout["core_area"]))
    print("standard cells %.0f um2, macros %.0f um2" % (layout["cells"], layout["macros"]))
    if passed:
        verdict = "pass"
    elif reason:
        verdict = "pending (%s): %s" % (PENDING_KEY, reason)
    else:
        verdict = "FAIL"
    print("utilization %.1f%%, %s: %s" % (100 * layout["utilization"], target_text(settings), verdict))
    return 0 if passed or reason else 1


if __name__ == "__main__":
    sys.exit(main())
