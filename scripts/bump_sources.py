#!/usr/bin/env python3
# Feed points of the SoC's bump array on the block's M9 straps, printed as the
# [power] table of the sign-off configuration.

import argparse
import re
import sys

PITCH = 50.0         # bump pitch, VDD and VSS alternating
PAD = 16.0           # bump pad width
LAYER = "M9"


def strap_centres(def_path):
    centres = {"VDD": set(), "VSS": set()}
    net = None
    units = 1000.0
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % LAYER, line)
            if found and net in centres:
                x1, y1, x2, y2 = (int(value) / units for value in found.groups())
                if x1 != x2:
                    sys.exit("bump sources: %s straps of %s are not vertical" % (LAYER, net))
                centres[net].add((x1, min(y1, y2), max(y1, y2)))
    for net, straps in centres.items():
        if not straps:
            sys.exit("bump sources: no %s straps of %s in %s" % (LAYER, net, def_path))
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    args = parser.parse_args()

    centres = strap_centres(args.def_path)
    points = {"VDD": [], "VSS": []}
    columns = int(args.width // PITCH)
    rows = int(args.height // PITCH)
    for column in range(columns):
        for row in range(rows):
            x = PITCH / 2 + column * PITCH
            y = PITCH / 2 + row * PITCH
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            for strap_x, low, high in sorted(centres[net]):
                if abs(strap_x - x) > PAD / 2:
                    continue
                for offset in (-PAD / 2, 0.0, PAD / 2):
                    if low <= y + offset <= high:
                        points[net].append((strap_x, y + offset))
    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit("bump sources: no bump of %s lands on a strap" % net)
        entries = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in points[net])
        print("sources.%s = [%s]" % (net, entries))


if __name__ == "__main__":
    main()
