#!/usr/bin/env python3
import argparse
import re
import sys

from views import ViewError, read_lef, read_liberty

CHECK_TYPES = {
    "setup": {"setup_rising", "setup_falling"},
    "hold": {"hold_rising", "hold_falling"},
    "clock_to_output": {"rising_edge", "falling_edge"},
}
WATTS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


def total_leakage(path):
    """Leakage in watts from the Total row of the power report."""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["Total"] and len(words) >= 5:
                return float(words[3])
    raise ViewError("%s has no Total row" % path)


def read_expected(path):
    ports = {}
    arcs = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 3:
                raise ViewError("%s line %d: unreadable" % (path, number))
            name, kind, value = words
            if kind == "port":
                ports[name] = value
            elif kind in CHECK_TYPES or kind == "clock":
                arcs.add((name, kind, value))
            else:
                raise ViewError("%s line %d: unknown kind %s" % (path, number, kind))
    return ports, arcs


def check_model(model, ports, arcs):
    """Faults of the model against the flat design's ports and arcs, and
    the arcs that the model has beyond them."""
    faults = []
    pins = model["pins"]
    for name, direction in sorted(ports.items()):
        if name not in pins:
            faults.append("port %s is missing" % name)
        elif pins[name]["direction"] != direction:
            faults.append("port %s is %s, not %s" % (name, pins[name]["direction"], direction))
    for name in sorted(set(pins) - set(ports)):
        faults.append("pin %s is no port of the design" % name)
    for name, kind, clock in sorted(arcs):
        if name not in pins:
            continue
        if kind == "clock":
            if not pins[name]["clock"]:
                faults.append("clock port %s is not marked as a clock" % name)
            continue
        types = {timing_type for related, timing_type in pins[name]["arcs"] if related == clock}
        if not types & CHECK_TYPES[kind]:
            faults.append("%s has no %s arc against %s" % (name, kind.replace("_", "-"), clock))
    extra = []
    for name, pin in sorted(pins.items()):
        for related, timing_type in sorted(pin["arcs"]):
            for kind, types in CHECK_TYPES.items():
                if timing_type in types and (name, kind, related) not in arcs:
                    extra.append("%s %s against %s" % (name, kind.replace("_", "-"), related))
    return faults, sorted(set(extra))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty as the layout tool wrote it")
    parser.add_argument("--power", required=True, help="power report of the same session")
    parser.add_argument("--expected", required=True, help="ports and arcs of the flat design")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its outline")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        model = read_liberty(args.model)
        leakage = total_leakage(args.power)
        ports, arcs = read_expected(args.expected)
        width, height = read_lef(args.lef)["size"]
    except (OSError, ValueError, ViewError) as error:
        print("hand-off model: %s" % error)
        return 2
    found = re.match(r"1(\w+)$", model["leakage_unit"] or "")
    if not found or found.group(1) not in WATTS:
        print("hand-off model: leakage unit %s can't be read" % model["leakage_unit"])
        return 2

    # AREA AND LEAKAGE
    # The tool gives the placed cells' area; the chip counts the outline.
    # Leakage is the power report's total at this corner.
    area = width * height
    leakage_in_units = leakage / WATTS[found.group(1)]
    with open(args.model) as stream:
        text = stream.read()
    cell = text.find('cell ("%s")' % model["name"])
    area_line = re.compile(r"^(\s*)area : [^;]*;\n", re.M).search(text, cell)
    if cell < 0 or not area_line:
        print("hand-off model: no area line in cell %s" % model["name"])
        return 2
    indent = area_line.group(1)
    lines = "%sarea : %.3f;\n" % (indent, area)
    if model["leakage"] is None:
        lines += "%scell_leakage_power : %.6g;\n" % (indent, leakage_in_units)
    text = text[:area_line.start()] + lines + text[area_line.end():]

    faults, extra = check_model(model, ports, arcs)
    with open(args.output, "w") as stream:
        stream.write(text)

    inputs = sum(1 for direction in ports.values() if direction == "input")
    print("hand-off model %s: %d ports (%d inputs), %d arcs of the flat design, area %.3f um2 (outline), "
          "leakage %.4f mW" % (model["name"], len(ports), inputs, len(arcs), area, leakage * 1e3))
    if extra:
        print("hand-off model %s: %d arcs that the flat design doesn't time, such as %s"
              % (model["name"], len(extra), "; ".join(extra[:3])))
    for fault in faults[:20]:
        print("hand-off model %s: %s" % (model["name"], fault))
    if faults:
        print("hand-off model %s: FAIL, %d faults" % (model["name"], len(faults)))
        return 1
    print("hand-off model %s: every port, clock pin and arc is in the model" % model["name"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
