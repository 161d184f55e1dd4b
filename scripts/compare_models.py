#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from views import ViewError, read_liberty, split_bit

INTERFACES = [
    ("NoC", re.compile(r"noc_")),
    ("port A", re.compile(r"pa_")),
    ("port B", re.compile(r"pb_")),
    ("ring", re.compile(r"ring_|clk_ring$|rst_ring_n$")),
    ("clock, reset and test", re.compile(r"clk_core$|div_rst_n$|rst_(core|a|b)_n$|test_mode$|scan_")),
]
COLUMNS = [
    ("input", "setup_ps", "input setup"),
    ("input", "hold_ps", "input hold"),
    ("output", "setup_ps", "output, late"),
    ("output", "hold_ps", "output, early"),
]


def interface(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return None


def write_wrapper(args):
    model = read_liberty(args.liberty)
    ports = {}
    for pin, value in model["pins"].items():
        base, index = split_bit(pin)
        if base in model["buses"]:
            ports.setdefault(base, value["direction"])
        else:
            ports[pin] = value["direction"]
    lines = ["module %s (%s);" % (args.top, ", ".join(sorted(ports)))]
    for name in sorted(ports):
        if name in model["buses"]:
            first, last = model["buses"][name]
            lines.append("  %s [%d:%d] %s;" % (ports[name], first, last, name))
        else:
            lines.append("  %s %s;" % (ports[name], name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in sorted(ports))
    lines.append("  %s u_block (\n    %s);" % (model["name"], connections))
    lines.append("endmodule")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("wrapper %s: %d ports, one instance of %s" % (args.output, len(ports), model["name"]))
    return 0


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["port", "direction", "setup_ps", "hold_ps"]:
            raise ViewError("%s has no port slack header" % path)
        for row in reader:
            values = {}
            for key in ("setup_ps", "hold_ps"):
                values[key] = None if row[key] == "-" else float(row[key])
            slacks[row["port"]] = (row["direction"], values)
    if not slacks:
        raise ViewError("%s has no ports" % path)
    return slacks


def compare(args):
    corners = []
    for entry in args.corner:
        name, model_path, flat_path = entry.split(",")
        corners.append((name, read_slacks(model_path), read_slacks(flat_path)))

    faults = []
    table = {}
    worst_ports = {}
    for corner, model, flat in corners:
        for port in sorted(set(model) | set(flat)):
            if port not in model or port not in flat:
                faults.append("%s: port %s is in one view only" % (corner, port))
                continue
            group = interface(port)
            if group is None:
                faults.append("port %s belongs to no interface" % port)
                continue
            direction = flat[port][0]
            for column_direction, key, label in COLUMNS:
                if column_direction != direction:
                    continue
                in_model = model[port][1][key]
                in_flat = flat[port][1][key]
                cell = table.setdefault((corner, group, label), {"count": 0, "worst": None})
                if in_model is None and in_flat is None:
                    continue
                if in_model is None or in_flat is None:
                    faults.append("%s: %s of %s is timed in the %s only" % (
                        corner, label, port, "model" if in_flat is None else "flat layout"))
                    continue
                difference = in_model - in_flat
                cell["count"] += 1
                if cell["worst"] is None or abs(difference) > abs(cell["worst"]):
                    cell["worst"] = difference
                    worst_ports[(corner, group, label)] = port

    lines = ["Port slack of the model less that of the flat layout, ps: worst difference per interface",
             "(positive: the model is optimistic), with the number of ports timed in both", ""]
    header = "%-6s %-22s" % ("corner", "interface") + "".join("%20s" % label for _, _, label in COLUMNS)
    lines.append(header)
    over = []
    for corner, _, _ in corners:
        for group, _ in INTERFACES:
            cells = []
            for _, _, label in COLUMNS:
                cell = table.get((corner, group, label))
                if not cell or cell["worst"] is None:
                    cells.append("%20s" % "-")
                    continue
                cells.append("%20s" % ("%+.1f (%d)" % (cell["worst"], cell["count"])))
                if abs(cell["worst"]) > args.limit:
                    over.append("%s %s %s: %+.1f ps at %s" % (corner, group, label, cell["worst"],
                                                            worst_ports[(corner, group, label)]))
            lines.append("%-6s %-22s" % (corner, group) + "".join(cells))
    lines.append("")
    for (corner, group, label), port in sorted(worst_ports.items()):
        lines.append("worst %s %s %s at %s" % (corner, group, label, port))
    lines.append("")
    for fault in faults[:30]:
        lines.append(fault)
    for entry in over:
        lines.append("over the %.0f ps limit: %s" % (args.limit, entry))
    passed = not faults and not over
    lines.append("%d ports in one view only or timed in one only, %d interface figures over %.0f ps: %s" % (
        len(faults), len(over), args.limit, "model comparison passes" if passed else "model comparison FAILS"))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--corner", action="append", required=True, help="CORNER,MODEL_CSV,FLAT_CSV")
    table.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    table.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        return write_wrapper(args) if args.command == "wrapper" else compare(args)
    except (OSError, ValueError, ViewError) as error:
        print("model comparison: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
