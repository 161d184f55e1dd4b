#!/usr/bin/env python3
# Overview picture of a placed or routed layout from its DEF: standard-cell
# density, macros, M8 and M9 straps, the clock trunk and the pins, with the
# signal wires left out. Draws an ImageMagick vector file and renders it.

import argparse
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

BIN_UM = 2.16
MACRO_PATTERN = re.compile(r"fake")
SKIP_PATTERN = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PIN_COLOURS = {"pa_": "#c03030", "pb_": "#2a7a2a", "ring_": "#2a7a2a", "noc_": "#7030a0"}


def fail(message):
    print("layout overview: " + message, file=sys.stderr)
    sys.exit(2)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def short_name(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\.u_macro$", "", name)
    name = name.replace("u_buffer_a.g_bank[", "A").replace("].g_lane[", ".").replace("].u_data", "")
    name = name.replace("].u_check", " ecc").replace("u_buffer_b.u_data", "B data")
    name = name.replace("u_buffer_b.u_side", "B side").replace("u_attributes.g_macro[", "attr ")
    return name.replace("].u_regfile", "")


def read_def(path, sizes, trunk_pattern):
    units = None
    die = None
    cells = []
    macros = []
    straps = []
    trunk = []
    pins = []
    section = None
    net = None
    clock = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) / units for value in found.groups()]
            head = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) \d+", line)
            if head:
                section = head.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pending, re.S)
                pending = ""
                if not found:
                    continue
                instance, master, x, y, orient = found.groups()
                if master not in sizes:
                    fail("no size for cell %s" % master)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (int(x) / units, int(y) / units, width, height)
                if MACRO_PATTERN.search(master):
                    macros.append((instance, box))
                elif not SKIP_PATTERN.match(master):
                    cells.append(box)

            elif section == "PINS":
                found = re.match(r"\s*- (\S+) \+ NET", line)
                if found:
                    net = found.group(1)
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and net not in ("VDD", "VSS"):
                    pins.append((net, int(found.group(1)) / units, int(found.group(2)) / units))

            elif section == "SPECIALNETS":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                found = re.search(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if found:
                    layer, _, x1, y1, x2, y2 = found.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    straps.append((net, layer, x1 / units, y1 / units, x2 / units, y2 / units))

            elif section == "NETS":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                    clock = bool(trunk_pattern.match(net))
                if clock:
                    for segment in re.finditer(r"\( (\d+) (\d+) \) \( (\S+) (\S+) \)", line):
                        x1, y1, x2, y2 = segment.groups()
                        x1, y1 = int(x1), int(y1)
                        x2 = x1 if x2 == "*" else int(x2)
                        y2 = y1 if y2 == "*" else int(y2)
                        trunk.append((x1 / units, y1 / units, x2 / units, y2 / units))
    if die is None or units is None:
        fail("%s has no DIEAREA or UNITS" % path)
    if not cells:
        fail("no placed standard cells in %s" % path)
    return die, cells, macros, straps, trunk, pins


def density(cells, die):
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    rows = int((die[3] - die[1]) / BIN_UM) + 1
    area = defaultdict(float)
    for x, y, width, height in cells:
        area[(int((x + width / 2) / BIN_UM), int((y + height / 2) / BIN_UM))] += width * height
    return columns, rows, {key: value / (BIN_UM * BIN_UM) for key, value in area.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default="")
    parser.add_argument("--no-straps", action="store_true")
    parser.add_argument("--trunk", default=r"(clk_core|clknet_[0-4]_\S*clk_core)$")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, macros, straps, trunk, pins = read_def(args.def_path, sizes, re.compile(args.trunk))
    margin = 40
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 2 * margin + 44

    def px(x, y):
        return margin + (x - die[0]) * scale, height - 44 - margin - (y - die[1]) * scale

    draw = ["viewbox 0 0 %d %d" % (args.width, height), "fill white", "rectangle 0 0 %d %d" % (args.width, height)]

    # CELL DENSITY
    columns, rows, bins = density(cells, die)
    for (column, row), fill in bins.items():
        shade = max(0, int(255 - 200 * min(fill, 1.0)))
        x1, y1 = px(column * BIN_UM, (row + 1) * BIN_UM)
        x2, y2 = px((column + 1) * BIN_UM, row * BIN_UM)
        draw.append("fill rgb(%d,%d,%d) rectangle %.1f %.1f %.1f %.1f" % (shade, shade, shade + 10 if shade < 245 else 255, x1, y1, x2, y2))

    # MACROS
    draw.append("stroke #1f3f8f stroke-width 1 fill-opacity 0.85")
    for instance, (x, y, width, h) in macros:
        x1, y1 = px(x, y + h)
        x2, y2 = px(x + width, y)
        draw.append("fill #8fb0e8 rectangle %.1f %.1f %.1f %.1f" % (x1, y1, x2, y2))
    draw.append("fill-opacity 1 stroke none")

    # STRAPS
    if not args.no_straps:
        for net, layer, x1, y1, x2, y2 in straps:
            colour = "#d04040" if net == "VDD" else "#4060d0"
            opacity = 0.35 if layer == "M9" else 0.2
            a, b = px(x1, y1)
            c, d = px(x2, y2)
            draw.append("stroke %s stroke-opacity %.2f stroke-width 1 line %.1f %.1f %.1f %.1f" % (colour, opacity, a, b, c, d))

    # CLOCK TRUNK
    for x1, y1, x2, y2 in trunk:
        a, b = px(x1, y1)
        c, d = px(x2, y2)
        draw.append("stroke #ff8c00 stroke-opacity 1 stroke-width 2 line %.1f %.1f %.1f %.1f" % (a, b, c, d))

    # PINS
    for name, x, y in pins:
        colour = next((value for prefix, value in PIN_COLOURS.items() if name.startswith(prefix)), "#000000")
        a, b = px(x, y)
        draw.append("stroke %s stroke-opacity 1 stroke-width 1 fill %s circle %.1f %.1f %.1f %.1f" % (colour, colour, a, b, a + 1.2, b))

    # OUTLINE AND LABELS
    a, b = px(die[0], die[3])
    c, d = px(die[2], die[1])
    draw.append("stroke black stroke-width 1 fill none rectangle %.1f %.1f %.1f %.1f" % (a, b, c, d))
    draw.append("stroke none fill #102050 font DejaVu-Sans font-size 9")
    for instance, (x, y, width, h) in macros:
        a, b = px(x + 1, y + h / 2)
        draw.append("text %.1f %.1f '%s'" % (a, b, short_name(instance)))
    draw.append("fill black font-size 12")
    if args.title:
        draw.append("text %d %d '%s'" % (margin, 22, args.title))
    draw.append("text %d %d '%s'" % (margin, height - 12,
                "grey: cell density per %.2f um bin   blue: macros   orange: clk_core trunk   thin red and blue: M8 and M9 straps" % BIN_UM))
    draw.append("text %d %d '%s'" % (margin, height - 28,
                "pins: port A red (north), NoC purple (east), port B and ring green (west), clocks, resets and scan black (south-west)"))

    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as vector:
        vector.write("\n".join(draw) + "\n")
        vector.flush()
        result = subprocess.run(["convert", "-size", "%dx%d" % (args.width, height), "mvg:" + vector.name,
                                 "-colors", "128", "PNG8:" + args.output])
    if result.returncode != 0:
        fail("rendering %s failed" % args.output)
    print("layout overview: %d cells, %d macros, %d straps, %d trunk segments, %d pins in %s" %
          (len(cells), len(macros), len(straps), len(trunk), len(pins), args.output))


if __name__ == "__main__":
    main()
