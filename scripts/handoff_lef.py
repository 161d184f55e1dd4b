#!/usr/bin/env python3
import argparse
import sys

from bump_sources import LAYER, PAD, PITCH
from views import ViewError, read_lef

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def bump_landings(size, straps):
    """Pin rectangles per bump: each strap of the bump's net whose centre
    lies under the pad, cut to the pad's height."""
    width, height = size
    landings = {"VDD": [], "VSS": []}
    for column in range(int(width // PITCH)):
        for row in range(int(height // PITCH)):
            x = PITCH / 2 + column * PITCH
            y = PITCH / 2 + row * PITCH
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            rects = []
            for x1, y1, x2, y2 in straps[net]:
                if abs((x1 + x2) / 2 - x) > PAD / 2:
                    continue
                low = max(y1, y - PAD / 2)
                high = min(y2, y + PAD / 2)
                if high > low:
                    rects.append((x1, low, x2, high))
            if rects:
                landings[net].append(((x, y), rects))
    return landings


def strap_rest(straps, landings):
    """The parts of every strap outside the pin rectangles."""
    windows = {}
    for net in landings:
        for _, rects in landings[net]:
            for x1, y1, x2, y2 in rects:
                windows.setdefault((x1, x2), []).append((y1, y2))
    rest = []
    for net in straps:
        for x1, y1, x2, y2 in straps[net]:
            start = y1
            for low, high in sorted(windows.get((x1, x2), [])):
                if low > start:
                    rest.append((x1, start, x2, low))
                start = max(start, high)
            if start < y2:
                rest.append((x1, start, x2, y2))
    return rest


def rect_line(rect, indent):
    return "%sRECT %s ;" % (" " * indent, " ".join("%.3f" % value for value in rect))


def supply_pin(net, landings):
    lines = ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % SUPPLIES[net]]
    for (x, y), rects in landings:
        lines.append("    PORT")
        lines.append("      LAYER %s ;" % LAYER)
        lines.extend(rect_line(rect, 8) for rect in rects)
        lines.append("    END")
    lines.append("  END %s" % net)
    return lines


def obstructions(size, rest):
    lines = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        lines.append("    LAYER %s ;" % layer)
        lines.append(rect_line((0.0, 0.0) + size, 6))
    lines.append("    LAYER %s ;" % LAYER)
    lines.extend(rect_line(rect, 6) for rect in rest)
    lines.append("  END")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        abstract = read_lef(args.abstract)
    except ViewError as error:
        print("hand-off LEF: %s" % error)
        return 2
    straps = {}
    for net in SUPPLIES:
        pin = abstract["pins"].get(net)
        straps[net] = [shape[1:] for shape in pin["shapes"] if shape[0] == LAYER] if pin else []
        if not straps[net]:
            print("hand-off LEF: the abstract has no %s straps of %s" % (LAYER, net))
            return 2
    landings = bump_landings(abstract["size"], straps)
    for net in SUPPLIES:
        if not landings[net]:
            print("hand-off LEF: no bump of %s lands on a strap" % net)
            return 1
    rest = strap_rest(straps, landings)

    # The abstract's supply pins and obstructions are replaced; its signal
    # pins are kept line for line.
    with open(args.abstract) as stream:
        lines = stream.read().splitlines()
    output = []
    skipping = None
    for line in lines:
        words = line.split()
        if skipping:
            if words == ["END", skipping] or (skipping == "OBS" and words == ["END"]):
                skipping = None
            continue
        if words[:1] == ["PIN"] and words[1] in SUPPLIES:
            skipping = words[1]
            continue
        if words == ["OBS"]:
            skipping = "OBS"
            continue
        if words[:1] == ["END"] and words[1:] == [abstract["name"]]:
            for net in SUPPLIES:
                output.extend(supply_pin(net, landings[net]))
            output.extend(obstructions(abstract["size"], rest))
        output.append(line)
    if skipping:
        print("hand-off LEF: %s ends inside %s" % (args.abstract, skipping))
        return 2
    with open(args.output, "w") as stream:
        stream.write("\n".join(output) + "\n")

    for net in SUPPLIES:
        shapes = sum(len(rects) for _, rects in landings[net])
        print("hand-off LEF: %s on %d bumps, %d strap pieces on %s" % (net, len(landings[net]), shapes, LAYER))
    print("hand-off LEF: obstructions over the outline on %s to %s, and %d strap pieces on %s between the bumps"
          % (BLOCKED_LAYERS[0], BLOCKED_LAYERS[-1], len(rest), LAYER))
    return 0


if __name__ == "__main__":
    sys.exit(main())
