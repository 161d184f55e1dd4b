#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan rules."""

import argparse
import csv
import re
import sys

from flow_settings import read_settings
from utilization import PENDING_KEY, measure, pending_reason, target_text, within_target

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
ORIENTATIONS = {"R0": "N", "MY": "FN"}

# Pin sides by port name; the corner group is held to the south-west corner.
EDGES = [
    (re.compile(r"noc_"), {"east"}),
    (re.compile(r"pa_"), {"north"}),
    (re.compile(r"pb_|ring_|clk_ring$|rst_ring_n$"), {"west"}),
]
CORNER_PORTS = re.compile(r"(clk_core|div_rst_n|rst_core_n|rst_a_n|rst_b_n|test_mode|scan_en|scan_in|scan_out)(\[|$)")


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros, sites


def statements(text, section):
    """The ';'-ended statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path, sites):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    core = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_width, site_height = sites[site]
        x, y = float(x) / units, float(y) / units
        width = (int(count_x) - 1) * float(step_x) / units + site_width
        height = (int(count_y) - 1) * float(step_y) / units + site_height
        box = [x, y, x + width, y + height]
        core = box if core is None else [min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3])]

    components = []
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
        components.append((name, master, place))

    pins = []
    for words in statements(text, "PINS"):
        name = words[1]
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins.append((name, layers, place, use))

    signal_wire_layers = set()
    for words in statements(text, "NETS"):
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                signal_wire_layers.add(words[i + 1])

    return {"die": die, "core": core, "components": components, "pins": pins,
            "signal_wire_layers": signal_wire_layers}


def read_pin_order(path):
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    return {row["port"]: (row["edge"], float(row["position_um"])) for row in rows}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(settings, macros, layout, used, pin_order=None):
    faults = []
    notes = []

    # SETTINGS
    low, high = settings["signal_layers"]
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append("settings: signal layers %s-%s leave M2 to M7" % (low, high))
    for layer in settings.get("power_only_layers", []):
        if layer not in POWER_ONLY_LAYERS:
            faults.append("settings: %s is no power-only layer" % layer)
    for orientation in settings["macro_orientations"]:
        if orientation not in ORIENTATIONS:
            faults.append("settings: macro orientation %s is not allowed (R0 or MY only)" % orientation)

    # OUTLINE AND UTILIZATION
    core = layout["core"]
    if core is None:
        faults.append("layout: no rows, so no core")
        return faults, notes
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    notes.append("core %.2f x %.2f um, aspect %.3f" % (core_width, core_height, aspect))
    if abs(aspect - settings["core_aspect"]) > 0.1 * settings["core_aspect"]:
        faults.append("outline: aspect %.3f is more than 10%% off %.2f" % (aspect, settings["core_aspect"]))

    utilization = used["utilization"]
    notes.append("utilization %.1f%% of %s (cells, taps and macros over the core)" % (100 * utilization, used["def"]))
    if not within_target(utilization, settings):
        miss = "utilization %.1f%% is outside the %s" % (100 * utilization, target_text(settings))
        if used["pending"]:
            notes.append("pending (%s): %s, %s" % (PENDING_KEY, miss, used["pending"]))
        else:
            faults.append(miss)

    cells = []
    blocks = []
    for name, master, place in layout["components"]:
        if master not in macros or macros[master]["size"] is None:
            faults.append("layout: no LEF size for %s (%s)" % (master, name))
            continue
        if place is None:
            faults.append("placement: %s is not placed" % name)
            continue
        width, height = macros[master]["size"]
        x, y, orientation = place
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if macros[master]["class"] == "BLOCK":
            blocks.append((name, master, box, orientation))
        else:
            cells.append((name, box))

    # MACROS
    allowed = {ORIENTATIONS[o] for o in settings["macro_orientations"] if o in ORIENTATIONS}
    halo = settings["macro_halo"]
    for name, master, box, orientation in blocks:
        if orientation not in allowed:
            faults.append("macro %s stands in %s, not R0 or MY" % (name, orientation))
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append("macro %s leaves the core" % name)
    for index, (name, master, box, orientation) in enumerate(blocks):
        for other in blocks[index + 1:]:
            if overlaps(box, other[2]):
                faults.append("macros %s and %s overlap" % (name, other[0]))
    keep_outs = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, _, box, _ in blocks]
    intruders = 0
    for name, box in cells:
        for macro, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 10:
                    faults.append("cell %s lies in the keep-out of %s" % (name, macro))
    if intruders > 10:
        faults.append("%d cells in all lie in macro keep-outs" % intruders)
    notes.append("%d macros, %d cells" % (len(blocks), len(cells)))

    # PINS
    die = layout["die"]
    span = settings["corner_pin_span"]
    tolerance = 0.5
    for name, layers, place, use in layout["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            faults.append("pin %s is not placed" % name)
            continue
        x, y = place
        edges = set()
        if abs(x - die[0]) < tolerance:
            edges.add("west")
        if abs(x - die[2]) < tolerance:
            edges.add("east")
        if abs(y - die[1]) < tolerance:
            edges.add("south")
        if abs(y - die[3]) < tolerance:
            edges.add("north")
        for layer in layers:
            if layer not in SIGNAL_LAYERS:
                faults.append("pin %s is on %s" % (name, layer))
        if pin_order is not None:
            if name not in pin_order:
                faults.append("pin %s is not in the pin order" % name)
            else:
                edge, position = pin_order.pop(name)
                along = x - die[0] if edge in ("north", "south") else y - die[1]
                if edge not in edges or abs(along - position) > 0.001:
                    faults.append("pin %s at (%.3f, %.3f) is not at %.3f on the %s edge"
                                  % (name, x, y, position, edge))
        if CORNER_PORTS.match(name):
            if x - die[0] > span or y - die[1] > span or not edges & {"south", "west"}:
                faults.append("pin %s at (%.2f, %.2f) is not at the south-west corner" % (name, x, y))
            if name == "clk_core" and (x - die[0] > 1.0 or y - die[1] > 1.0):
                faults.append("clk_core at (%.2f, %.2f) is not at the corner" % (x, y))
            continue
        for pattern, sides in EDGES:
            if pattern.match(name):
                if not edges & sides:
                    faults.append("pin %s at (%.2f, %.2f) is not on the %s edge" % (name, x, y, "/".join(sorted(sides))))
                break
        else:
            faults.append("pin %s has no edge in the rules" % name)

    if pin_order:
        faults.append("%d ports of the pin order have no pin, %s first" % (len(pin_order), sorted(pin_order)[0]))

    # ROUTING LAYERS
    for layer in sorted(layout["signal_wire_layers"]):
        if layer not in SIGNAL_LAYERS:
            faults.append("signal wires on %s" % layer)

    return faults, notes


# Exit 1 on a breach, 2 when the inputs can't be read.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", help="the pin table, whose edges and positions the pins must keep")
    parser.add_argument("--utilization-def", help="the layout whose utilization is judged, if not the --def")
    parser.add_argument("--pending", required=True, help="the pending list, which may list a utilization miss")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        macros, sites = read_lef(arguments.lef)
        layout = read_def(arguments.def_file, sites)
        used = measure(arguments.utilization_def or arguments.def_file, arguments.lef)
        used["def"] = arguments.utilization_def or arguments.def_file
        used["pending"] = pending_reason(arguments.pending)
        pin_order = read_pin_order(arguments.pin_order) if arguments.pin_order else None
        faults, notes = check(settings, macros, layout, used, pin_order)
    except (OSError, KeyError, AttributeError, ValueError, IndexError, SystemExit) as error:
        print("floorplan rules: can't check: %s" % error)
        return 2
    for note in notes:
        print("note: " + note)
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan rules: %s" % ("%d faults" % len(faults) if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
