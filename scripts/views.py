import csv
import re


class ViewError(Exception):
    pass


BIT = re.compile(r"^(.*)\[(\d+)\]$")


def split_bit(name):
    found = BIT.match(name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def bus_ranges(names):
    """Bus base name -> sorted bit indices, for names of the form base[i]."""
    ranges = {}
    for name in names:
        base, index = split_bit(name)
        if index is not None:
            ranges.setdefault(base, []).append(index)
    return {base: sorted(indices) for base, indices in ranges.items()}


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ViewError("can't read %s: %s" % (path, error.strerror))


# LEF

def read_lef(path):
    """The first MACRO: size, pins with direction, use and shapes, and
    obstructions by layer. Rectangles are (x1, y1, x2, y2) in um."""
    macro = None
    pins = {}
    obstructions = {}
    size = None
    pin = None
    section = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                break
            macro = words[1]
            continue
        if macro is None:
            continue
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) == 1:
            if section == "obs":
                section = None
        elif keyword == "END" and section == "pin" and pin is not None and len(words) == 2 and words[1] in pins:
            section = None
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                rect = tuple(float(value) for value in words[-4:])
            except ValueError:
                raise ViewError("%s line %d: unreadable RECT" % (path, number))
            if section == "pin":
                pin["shapes"].append((layer,) + rect)
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
    if macro is None or size is None:
        raise ViewError("%s holds no MACRO with a SIZE" % path)
    return {"name": macro, "size": size, "pins": pins, "obstructions": obstructions}


# LIBERTY

SKIPPED = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|\\\n", re.S)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        found = SKIPPED.match(text, position)
        if found:
            position = found.end()
            continue
        found = TOKEN.match(text, position)
        if not found:
            raise ViewError("%s: unreadable text at offset %d" % (path, position))
        tokens.append(found.group())
        position = found.end()
    return tokens


def parse_liberty(text, path):
    """Groups as dicts: {"type", "args", "attributes": {name: value}, "groups": [...]}."""
    tokens = liberty_tokens(text, path)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ViewError("%s ends inside a group" % path)
        token = tokens[index]
        if expected is not None and token != expected:
            raise ViewError("%s: expected '%s', found '%s'" % (path, expected, token))
        index += 1
        return token

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def group(kind, args):
        body = {"type": kind, "args": args, "attributes": {}, "groups": []}
        take("{")
        while True:
            token = take()
            if token == "}":
                return body
            if token == ";":
                continue
            if peek() == ":":
                take(":")
                body["attributes"][token] = take().strip('"')
                if peek() == ";":
                    take(";")
            elif peek() == "(":
                args = arguments()
                if peek() == "{":
                    body["groups"].append(group(token, args))
                else:
                    body["attributes"][token] = args
                    if peek() == ";":
                        take(";")
            else:
                raise ViewError("%s: unexpected '%s'" % (path, token))

    if peek() != "library":
        raise ViewError("%s is no Liberty library" % path)
    take("library")
    return group("library", arguments())


def read_liberty(path):
    """The first cell: area, leakage, pins with direction, clock flag and
    timing arcs as (related pin, timing type), buses with their bit range,
    and the supply pins."""
    library = parse_liberty(read_text(path), path)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if not cells:
        raise ViewError("%s holds no cell" % path)
    cell = cells[0]
    bus_types = {}
    for group in library["groups"]:
        if group["type"] == "type":
            attributes = group["attributes"]
            try:
                bus_types[group["args"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError("%s: bus type %s has no bit range" % (path, group["args"][0]))

    pins = {}
    buses = {}

    def add_pin(group, inherited_direction=None):
        direction = group["attributes"].get("direction", inherited_direction)
        arcs = set()
        for timing in group["groups"]:
            if timing["type"] == "timing":
                related = timing["attributes"].get("related_pin", "")
                arcs.add((related, timing["attributes"].get("timing_type", "combinational")))
        pins[group["args"][0]] = {
            "direction": direction,
            "clock": group["attributes"].get("clock") == "true",
            "arcs": arcs,
        }

    supplies = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            add_pin(group)
        elif group["type"] == "bus":
            name = group["args"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in bus_types:
                raise ViewError("%s: bus %s has an unknown bus_type" % (path, name))
            buses[name] = bus_types[bus_type]
            for member in group["groups"]:
                if member["type"] == "pin":
                    add_pin(member, group["attributes"].get("direction"))
        elif group["type"] == "pg_pin":
            supplies[group["args"][0]] = group["attributes"].get("pg_type")

    def number(name):
        value = cell["attributes"].get(name)
        try:
            return float(value) if value is not None else None
        except ValueError:
            raise ViewError("%s: %s is not a number" % (path, name))

    return {
        "name": cell["args"][0],
        "area": number("area"),
        "leakage": number("cell_leakage_power"),
        "leakage_unit": library["attributes"].get("leakage_power_unit"),
        "pins": pins,
        "buses": buses,
        "supplies": supplies,
    }


# VERILOG

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)


def read_verilog_ports(path, top=None):
    """Ports of a module (the named one, else the first) as name ->
    (direction, msb, lsb), with msb and lsb None for a single bit."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    modules = list(re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;#]", text))
    if not modules:
        raise ViewError("%s holds no module" % path)
    chosen = None
    for found in modules:
        if top is None or found.group(1) == top:
            chosen = found
            break
    if chosen is None:
        raise ViewError("%s holds no module %s" % (path, top))
    end = text.find("endmodule", chosen.end())
    if end < 0:
        raise ViewError("%s: module %s has no endmodule" % (path, chosen.group(1)))
    ports = {}
    for statement in text[chosen.end():end].split(";"):
        found = DECLARATION.match(statement)
        if not found:
            continue
        direction, msb, lsb, names = found.groups()
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        raise ViewError("%s: module %s declares no ports" % (path, chosen.group(1)))
    return ports


def port_bits(ports):
    """Bit names and directions of declared ports."""
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits["%s[%d]" % (name, index)] = direction
    return bits


# PIN ORDER

EDGE_NAMES = {
    "north": "north", "top": "north", "n": "north",
    "south": "south", "bottom": "south", "s": "south",
    "east": "east", "right": "east", "e": "east",
    "west": "west", "left": "west", "w": "west",
    "south-west": "south", "southwest": "south", "sw": "south",
}


def read_pin_order(path):
    """Rows of the pin order table as (pin, edge, layer), buses given as
    name[msb:lsb] expanded to bits."""
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.DictReader(lines)
    if not reader.fieldnames:
        raise ViewError("%s has no header" % path)
    columns = {name.strip().lower(): name for name in reader.fieldnames}

    def column(*choices):
        for choice in choices:
            if choice in columns:
                return columns[choice]
        raise ViewError("%s has none of the columns %s (found %s)" % (path, ", ".join(choices), ", ".join(reader.fieldnames)))

    pin_column = column("pin", "port", "name", "signal")
    edge_column = column("edge", "side")
    layer_column = column("layer", "metal")
    rows = []
    for number, row in enumerate(reader, 2):
        name = (row.get(pin_column) or "").strip()
        edge = EDGE_NAMES.get((row.get(edge_column) or "").strip().lower())
        layer = (row.get(layer_column) or "").strip()
        if not name or edge is None or not layer:
            raise ViewError("%s row %d: no pin, edge or layer that can be read" % (path, number - 1))
        found = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if found:
            base, msb, lsb = found.group(1), int(found.group(2)), int(found.group(3))
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                rows.append(("%s[%d]" % (base, index), edge, layer))
        else:
            rows.append((name, edge, layer))
    if not rows:
        raise ViewError("%s has no rows" % path)
    return rows
