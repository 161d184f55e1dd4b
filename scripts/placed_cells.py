"""Reads the placed cells of a DEF and their sizes and classes from LEFs."""

import os
import re
import sys


def read_lef(paths):
    """Masters by name: (class, width, height) in microns."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            sys.exit("LEF %s is missing" % path)
        name = None
        site = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = ["", 0.0, 0.0]
                elif words[0] == "CLASS" and name and not masters[name][0]:
                    masters[name][0] = " ".join(words[1:])
                elif words[0] == "SIZE" and name:
                    masters[name][1:] = [float(words[1]), float(words[3])]
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = None
                    site = None
    if not masters:
        sys.exit("no MACRO in %s" % " ".join(paths))
    return {name: tuple(value) for name, value in masters.items()}, sites


def read_def(path, sites):
    """Components as (name, master) and the core box from the rows, in microns."""
    if not os.path.exists(path):
        sys.exit("DEF %s is missing" % path)
    with open(path) as stream:
        text = stream.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit("%s has no UNITS" % path)
    scale = float(units.group(1))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("%s has no COMPONENTS" % path)
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))

    box = None
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        if site not in sites:
            sys.exit("%s: row site %s is in no LEF" % (path, site))
        width, height = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + int(count_x) * max(int(step_x) / scale, width)
        y1 = y0 + int(count_y) * max(int(step_y) / scale, height)
        box = (x0, y0, x1, y1) if box is None else (
            min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    if box is None:
        sys.exit("%s has no rows, so no core" % path)
    return components, box
