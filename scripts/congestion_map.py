#!/usr/bin/env python3

import argparse
import bisect
import csv
import math
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict


class InputError(Exception):
    pass


# CONGESTION REPORT
# One entry per gcell edge over its capacity. The global router sums the
# layers of one direction, so the report names no layer ("on Layer -").
ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\s*\n"
    r"\s*srcs:([^\n]*)\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_congestion(path):
    with open(path) as stream:
        text = stream.read()
    edges = []
    end = 0
    for match in ENTRY.finditer(text):
        if text[end:match.start()].strip():
            raise InputError("%s: unreadable text before offset %d" % (path, match.start()))
        end = match.end()
        direction, sources, capacity, usage, overflow, x1, y1, x2, y2, layer = match.groups()
        nets = [word[4:] for word in sources.split() if word.startswith("net:")]
        edges.append({
            "direction": "H" if direction == "Horizontal" else "V",
            "nets": nets,
            "capacity": int(capacity),
            "usage": int(usage),
            "overflow": int(overflow),
            "box": (float(x1), float(y1), float(x2), float(y2)),
            "layer": None if layer == "-" else layer,
        })
    if text[end:].strip():
        raise InputError("%s: unreadable text at offset %d" % (path, end))
    return edges


# LEF
def read_lefs(paths):
    layers = {}
    macros = {}
    for path in paths:
        with open(path) as stream:
            lines = stream.read().splitlines()
        layer = None
        macro = None
        in_obstruction = False
        for line in lines:
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, {})
            elif layer and words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif layer and words[0] == "PITCH":
                layers[layer]["pitch"] = float(words[1])
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": None, "size": None, "obstructions": set()}
            elif macro and words[0] == "CLASS" and macros[macro]["class"] is None:
                macros[macro]["class"] = words[1]
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "OBS":
                in_obstruction = True
            elif macro and in_obstruction and words[0] == "LAYER":
                macros[macro]["obstructions"].add(words[1])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                in_obstruction = False
            elif macro and in_obstruction and words[0] == "END":
                in_obstruction = False
    if not any("direction" in value for value in layers.values()):
        raise InputError("LEF: no routing layer with a direction in %s" % " ".join(paths))
    return layers, macros


# DEF
def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, macros):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError("%s: no UNITS or DIEAREA, so no DEF" % path)
    dbu = float(units.group(1))
    die = tuple(float(value) / dbu for value in die.groups())

    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[(layer, axis)].extend(
            (int(start) + i * int(step)) / dbu for i in range(int(count)))
    for key in tracks:
        tracks[key] = sorted(set(tracks[key]))

    blocks = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = macros.get(words[2])
        if not master or master["class"] != "BLOCK":
            continue
        if master["size"] is None:
            raise InputError("LEF: block %s has no SIZE" % words[2])
        for status in ("FIXED", "PLACED", "FIRM"):
            if status in words:
                at = words.index(status)
                x, y = float(words[at + 2]) / dbu, float(words[at + 3]) / dbu
                orientation = words[at + 5]
                break
        else:
            raise InputError("%s: block %s is not placed" % (path, words[1]))
        width, height = master["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        # The fakeram pins stand on the macro's west edge in N and on its
        # east edge when mirrored (FN).
        pin_edge = "east" if orientation in ("FN", "S") else "west"
        blocks.append({"name": words[1], "master": words[2],
                       "box": (x, y, x + width, y + height), "pin_edge": pin_edge,
                       "layers": master["obstructions"]})

    pins = []
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for status in ("FIXED", "PLACED", "COVER"):
            if status in words:
                at = words.index(status)
                pins.append((words[1], float(words[at + 2]) / dbu, float(words[at + 3]) / dbu))
                break

    straps = []
    body = section(text, "SPECIALNETS")
    for layer, width, points in re.findall(
            r"(?:ROUTED|NEW) (M\d+) (\d+)[^(\n]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", body):
        width = float(width) / dbu
        if width == 0:
            continue
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        if len(coordinates) < 2:
            continue
        (x1, y1), (x2, y2) = coordinates[0], coordinates[1]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (float(value) / dbu for value in (x1, y1, x2, y2))
        half = width / 2
        straps.append((layer, (min(x1, x2) - half, min(y1, y2) - half,
                               max(x1, x2) + half, max(y1, y2) + half)))

    return {"dbu": dbu, "die": die, "tracks": tracks, "blocks": blocks, "pins": pins, "straps": straps}


def read_pin_groups(path):
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        groups = {row["port"]: (row["edge"], row["group"]) for row in rows}
    if not groups:
        raise InputError("%s: no pin rows" % path)
    return groups


# GUIDES
# The route guides of the global route give each net's layer on every gcell,
# which splits the report's per-direction overflow into layers.
def layer_usage(path, edges, gcell, directions, dbu):
    wanted = defaultdict(set)
    for edge in edges:
        x1, y1 = edge["box"][0], edge["box"][1]
        column, row = int(round(x1 / gcell)), int(round(y1 / gcell))
        wanted[edge["direction"]].add((column, row))
    rows_wanted = defaultdict(list)
    for column, row in wanted["H"]:
        rows_wanted[row].append(column)
    columns_wanted = defaultdict(list)
    for column, row in wanted["V"]:
        columns_wanted[column].append(row)

    usage = defaultdict(Counter)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5:
                continue
            layer = words[4]
            direction = directions.get(layer)
            if direction is None:
                continue
            try:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
            except ValueError:
                raise InputError("%s: bad guide line: %s" % (path, line.strip()))
            if direction == "H":
                row = int(round(y1 / dbu / gcell))
                if row not in rows_wanted:
                    continue
                first = int(round(x1 / dbu / gcell))
                last = int(round(x2 / dbu / gcell)) - 1
                for column in rows_wanted[row]:
                    if first <= column and column + 1 <= last:
                        usage[("H", column, row)][layer] += 1
            else:
                column = int(round(x1 / dbu / gcell))
                if column not in columns_wanted:
                    continue
                first = int(round(y1 / dbu / gcell))
                last = int(round(y2 / dbu / gcell)) - 1
                for row in columns_wanted[column]:
                    if first <= row and row + 1 <= last:
                        usage[("V", column, row)][layer] += 1
    return usage


# CAPACITY
# Free tracks across one gcell edge on one layer, less the adjustment: a
# track is lost where a strap or a macro obstruction covers it at the edge.
def layer_capacity(layout, layer, direction, edge_box, gcell, adjustment):
    axis = "Y" if direction == "H" else "X"
    positions = layout["tracks"].get((layer, axis), [])
    if direction == "H":
        low, high = edge_box[1], edge_box[3]
        at = edge_box[2]
    else:
        low, high = edge_box[0], edge_box[2]
        at = edge_box[3]
    first = bisect.bisect_left(positions, low)
    last = bisect.bisect_left(positions, high)
    free = 0
    for position in positions[first:last]:
        point = (position, at) if direction == "V" else (at, position)
        if blocked(layout, layer, point):
            continue
        free += 1
    return int(math.floor(free * (1.0 - adjustment) + 1e-9))


def blocked(layout, layer, point):
    x, y = point
    for block in layout["blocks"]:
        box = block["box"]
        if layer in block["layers"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return True
    margin = layout["pitches"].get(layer, 0.0) / 2
    for box in layout["strap_index"].get(layer, []):
        if box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin:
            return True
    return False


# REGIONS
def short_name(name):
    name = name.replace("\\", "").replace(".u_macro", "")
    name = re.sub(r"\bu_", "", name)
    name = re.sub(r"\bg_", "", name)
    return re.sub(r"\[(\d+)\]", r"\1", name)


def region_of(point, layout, groups, edge_depth=8.0, channel_width=12.0):
    x, y = point
    die = layout["die"]
    blocks = layout["blocks"]
    for block in blocks:
        box = block["box"]
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            side = "pin edge" if (
                (block["pin_edge"] == "east" and box[2] - x < 5.0) or
                (block["pin_edge"] == "west" and x - box[0] < 5.0)) else "body"
            return "over %s (%s)" % (short_name(block["name"]), side)

    left = [b for b in blocks if b["box"][2] <= x and x - b["box"][2] < channel_width
            and b["box"][1] <= y <= b["box"][3]]
    right = [b for b in blocks if b["box"][0] >= x and b["box"][0] - x < channel_width
             and b["box"][1] <= y <= b["box"][3]]
    if left and right:
        west = max(left, key=lambda b: b["box"][2])
        east = min(right, key=lambda b: b["box"][0])
        return "channel %s | %s" % (short_name(west["name"]), short_name(east["name"]))

    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    if distances[side] < edge_depth:
        names = Counter()
        for name, pin_x, pin_y in layout["pins"]:
            along = pin_y if side in ("east", "west") else pin_x
            here = y if side in ("east", "west") else x
            if abs(along - here) < edge_depth and name in groups and groups[name][0] == side:
                names[groups[name][1]] += 1
        group = names.most_common(1)[0][0] if names else "no pins"
        return "%s edge, pins %s" % (side, group)

    if blocks:
        top = max(b["box"][3] for b in blocks)
        west_end = min(b["box"][0] for b in blocks)
        east_end = max(b["box"][2] for b in blocks)
        if y > top:
            return "north strip"
        if x < west_end:
            return "west strip"
        if x > east_end:
            return "east strip"
    bin_x = int(x // 20) * 20
    bin_y = int(y // 20) * 20
    return "logic (%d-%d, %d-%d)" % (bin_x, bin_x + 20, bin_y, bin_y + 20)


# PICTURE
# A palette PNG written by hand, since the system's Python has no imaging
# package. One panel for each layer, with a 3x5 font for the labels.
COLOURS = [
    (255, 255, 255), (40, 40, 40), (200, 200, 200), (120, 120, 120),
    (0, 90, 200), (255, 150, 0), (220, 0, 0), (140, 0, 140),
]
WHITE, BLACK, MACRO, PIN_EDGE, PIN, ONE, TWO, MORE = range(8)

GLYPHS = {
    "M": "10001 11011 10101 10001 10001", "H": "101 101 111 101 101", "V": "101 101 101 101 010",
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 001 001 001", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", " ": "000 000 000 000 000", "-": "000 000 111 000 000",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([WHITE]) * (width * height)

    def rectangle(self, x1, y1, x2, y2, colour, fill=True):
        x1, x2 = sorted((max(0, int(x1)), min(self.width - 1, int(x2))))
        y1, y2 = sorted((max(0, int(y1)), min(self.height - 1, int(y2))))
        for y in range(y1, y2 + 1):
            if fill or y in (y1, y2):
                self.pixels[y * self.width + x1:y * self.width + x2 + 1] = bytes([colour]) * (x2 - x1 + 1)
            else:
                self.pixels[y * self.width + x1] = colour
                self.pixels[y * self.width + x2] = colour

    def text(self, x, y, words, colour, scale=4):
        for character in words:
            rows = GLYPHS.get(character.upper(), GLYPHS[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.rectangle(x + column * scale, y + row * scale,
                                       x + column * scale + scale - 1, y + row * scale + scale - 1, colour)
            x += (len(rows[0]) + 1) * scale

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                       for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        palette = b"".join(bytes(colour) for colour in COLOURS)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            stream.write(chunk(b"PLTE", palette))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))


def draw(path, layout, panels, scale):
    die = layout["die"]
    panel_width = int((die[2] - die[0]) * scale) + 20
    panel_height = int((die[3] - die[1]) * scale) + 44
    columns = min(3, len(panels))
    rows = (len(panels) + columns - 1) // columns
    canvas = Canvas(panel_width * columns, panel_height * rows)
    for index, (label, marks) in enumerate(panels):
        left = (index % columns) * panel_width + 10
        top = (index // columns) * panel_height + 34

        def to_pixels(x, y):
            return left + (x - die[0]) * scale, top + (die[3] - y) * scale

        canvas.text(left, top - 28, label, BLACK)
        x1, y1 = to_pixels(die[0], die[3])
        x2, y2 = to_pixels(die[2], die[1])
        canvas.rectangle(x1, y1, x2, y2, BLACK, fill=False)
        for block in layout["blocks"]:
            box = block["box"]
            x1, y1 = to_pixels(box[0], box[3])
            x2, y2 = to_pixels(box[2], box[1])
            canvas.rectangle(x1, y1, x2, y2, MACRO)
            edge_x = x2 if block["pin_edge"] == "east" else x1
            canvas.rectangle(edge_x, y1, edge_x, y2, PIN_EDGE)
        for name, pin_x, pin_y in layout["pins"]:
            x, y = to_pixels(pin_x, pin_y)
            canvas.rectangle(x - 1, y - 1, x + 1, y + 1, PIN)
        for (box, overflow) in marks:
            x, y = to_pixels((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            colour = ONE if overflow == 1 else TWO if overflow == 2 else MORE
            canvas.rectangle(x - 2, y - 2, x + 2, y + 2, colour)
    canvas.write_png(path)


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Map the global router's overflowing gcell edges by layer and region.")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and macro LEFs")
    parser.add_argument("--guides", help="route guides of the same global route, for the split by layer")
    parser.add_argument("--pin-order", help="pin table, for the pin group of an edge region")
    parser.add_argument("--adjustment", action="append", default=[],
                        help="layer adjustment of the global route, 0.25 for every layer or M6=0.10 for one")
    parser.add_argument("--image", help="PNG map to write")
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    arguments = parser.parse_args()

    try:
        edges = read_congestion(arguments.congestion)
        layers, macros = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file, macros)
        groups = read_pin_groups(arguments.pin_order) if arguments.pin_order else {}
    except (OSError, InputError, ValueError, KeyError) as error:
        print("congestion_map: %s" % error, file=sys.stderr)
        return 2
    if not layout["blocks"]:
        print("congestion_map: no placed blocks in %s" % arguments.def_file, file=sys.stderr)
        return 2

    layout["pitches"] = {name: value.get("pitch", 0.0) for name, value in layers.items()}
    layout["strap_index"] = defaultdict(list)
    for layer, box in layout["straps"]:
        layout["strap_index"][layer].append(box)

    adjustments = defaultdict(lambda: 0.0)
    try:
        for entry in arguments.adjustment:
            layer, _, value = entry.rpartition("=")
            if layer:
                adjustments[layer] = float(value)
            else:
                adjustments.default_factory = lambda value=float(value): value
    except ValueError:
        print("congestion_map: bad --adjustment %s" % entry, file=sys.stderr)
        return 2

    routing = {name: ("H" if value.get("direction") == "HORIZONTAL" else "V")
               for name, value in layers.items()
               if value.get("direction") and re.fullmatch(r"M\d+", name)}

    gcell = None
    if edges:
        sizes = Counter(round(edge["box"][2] - edge["box"][0], 4) for edge in edges)
        gcell = sizes.most_common(1)[0][0]

    # LAYERS
    usage = {}
    if arguments.guides and edges:
        try:
            usage = layer_usage(arguments.guides, edges, gcell, routing, layout["dbu"])
        except (OSError, InputError) as error:
            print("congestion_map: %s" % error, file=sys.stderr)
            return 2
        if not usage:
            print("congestion_map: %s has no guide across any reported edge" % arguments.guides,
                  file=sys.stderr)
            return 2

    capacity_error = []
    for edge in edges:
        edge["region"] = region_of(((edge["box"][0] + edge["box"][2]) / 2,
                                    (edge["box"][1] + edge["box"][3]) / 2), layout, groups)
        edge["layers"] = {}
        if not usage:
            continue
        column, row = int(round(edge["box"][0] / gcell)), int(round(edge["box"][1] / gcell))
        counts = usage.get((edge["direction"], column, row), Counter())
        estimate = 0
        for layer, direction in sorted(routing.items()):
            if direction != edge["direction"] or (layer, "Y" if direction == "H" else "X") not in layout["tracks"]:
                continue
            capacity = layer_capacity(layout, layer, direction, edge["box"], gcell, adjustments[layer])
            estimate += capacity
            edge["layers"][layer] = (counts.get(layer, 0), capacity)
        capacity_error.append(estimate - edge["capacity"])

        # The estimate is scaled to the router's own capacity of the edge,
        # and the edge goes to every layer used beyond its share, or else to
        # the fullest layer.
        scale = edge["capacity"] / float(estimate) if estimate else 1.0
        shares = {layer: (used, capacity * scale) for layer, (used, capacity) in edge["layers"].items()}
        over = [layer for layer, (used, share) in shares.items() if used > share + 1e-9]
        if not over and shares:
            over = [max(shares, key=lambda layer: shares[layer][0] / max(shares[layer][1], 0.5))]
        edge["hot_layers"] = sorted(over)

    # TABLES
    total = sum(edge["overflow"] for edge in edges)
    print("overflowing gcell edges: %d (%d tracks), gcell %s um" % (len(edges), total, gcell))
    by_direction = Counter(edge["direction"] for edge in edges)
    print("horizontal %d, vertical %d" % (by_direction["H"], by_direction["V"]))
    if capacity_error:
        print("capacity estimate minus the router's, per edge: mean %+.1f, range %+d to %+d tracks"
              % (sum(capacity_error) / len(capacity_error), min(capacity_error), max(capacity_error)))

    print()
    print("%-8s %6s %10s %10s" % ("layer", "edges", "usage", "capacity"))
    by_layer = Counter()
    layer_sums = defaultdict(lambda: [0, 0])
    for edge in edges:
        for layer in edge.get("hot_layers", ["H" if edge["direction"] == "H" else "V"]):
            by_layer[layer] += 1
        for layer, (used, capacity) in edge["layers"].items():
            layer_sums[layer][0] += used
            layer_sums[layer][1] += capacity
    for layer in sorted(by_layer, key=lambda name: (len(name), name)):
        used, capacity = layer_sums.get(layer, ("-", "-"))
        print("%-8s %6d %10s %10s" % (layer, by_layer[layer], used, capacity))

    print()
    layer_names = sorted(by_layer, key=lambda name: (len(name), name))
    print("%-60s %6s  %s" % ("region", "edges", "  ".join("%4s" % name for name in layer_names)))
    by_region = defaultdict(Counter)
    for edge in edges:
        for layer in edge.get("hot_layers", ["H" if edge["direction"] == "H" else "V"]):
            by_region[edge["region"]][layer] += 1
        by_region[edge["region"]]["edges"] += 1
    for region, counts in sorted(by_region.items(), key=lambda item: -item[1]["edges"]):
        print("%-60s %6d  %s" % (region[:60], counts["edges"],
                                 "  ".join("%4d" % counts[name] for name in layer_names)))

    # PICTURE
    if arguments.image:
        panels = []
        for layer in layer_names:
            marks = [(edge["box"], edge["overflow"]) for edge in edges
                     if layer in edge.get("hot_layers", ["H" if edge["direction"] == "H" else "V"])]
            panels.append((layer, marks))
        if not panels:
            panels.append(("-", []))
        draw(arguments.image, layout, panels, arguments.scale)
        print()
        print("map: %s" % arguments.image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
