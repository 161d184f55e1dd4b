#!/usr/bin/env python3
import argparse
import sys

from views import ViewError, bus_ranges, port_bits, read_lef, read_liberty, read_pin_order, read_verilog_ports

SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
SUPPLY_LAYER = "M9"
TOUCH = 0.0005   # um, half a database unit


class Findings:
    def __init__(self):
        self.faults = []
        self.lines = []

    def fault(self, view, text):
        self.faults.append("%s: %s" % (view, text))

    def note(self, text):
        self.lines.append(text)


def compare_bits(findings, view, reference, bits):
    for name in sorted(set(reference) - set(bits)):
        findings.fault(view, "port %s is missing" % name)
    for name in sorted(set(bits) - set(reference)):
        findings.fault(view, "port %s is not in the netlist" % name)
    for name in sorted(set(reference) & set(bits)):
        if bits[name] != reference[name]:
            findings.fault(view, "port %s is %s, not %s" % (name, bits[name], reference[name]))


def compare_widths(findings, view, reference_ports, ranges):
    """ranges: bus name -> (msb, lsb) or a list of bit indices."""
    for name, (_, msb, lsb) in sorted(reference_ports.items()):
        if msb is None:
            if name in ranges:
                findings.fault(view, "%s is a bus, in the netlist a single bit" % name)
            continue
        if name not in ranges:
            findings.fault(view, "bus %s[%d:%d] is not a bus" % (name, msb, lsb))
            continue
        found = ranges[name]
        if isinstance(found, list):
            width = len(found)
            same = found == list(range(min(msb, lsb), max(msb, lsb) + 1))
            text = "%d bits" % width
        else:
            same = found == (msb, lsb)
            text = "[%d:%d]" % found
        if not same:
            findings.fault(view, "bus %s is %s, in the netlist [%d:%d]" % (name, text, msb, lsb))


def edges_touched(shapes, size):
    width, height = size
    touched = set()
    for _, x1, y1, x2, y2 in shapes:
        if abs(x1) < TOUCH:
            touched.add("west")
        if abs(x2 - width) < TOUCH:
            touched.add("east")
        if abs(y1) < TOUCH:
            touched.add("south")
        if abs(y2 - height) < TOUCH:
            touched.add("north")
    return touched


def check(args, findings):
    reference_ports = read_verilog_ports(args.netlist[0], args.top)
    reference = port_bits({name: port for name, port in reference_ports.items() if name not in SUPPLIES})
    findings.note("netlist %s: %d ports, %d bits (%d inputs, %d outputs)" % (
        args.netlist[0], len(reference_ports), len(reference),
        sum(1 for value in reference.values() if value == "input"),
        sum(1 for value in reference.values() if value == "output")))

    # NETLISTS
    for path in args.netlist[1:] + ([args.pg_netlist] if args.pg_netlist else []):
        ports = read_verilog_ports(path, args.top)
        compare_bits(findings, path, reference, port_bits({n: p for n, p in ports.items() if n not in SUPPLIES}))
        compare_widths(findings, path, reference_ports, {n: (m, l) for n, (_, m, l) in ports.items() if m is not None})
        if path == args.pg_netlist:
            for net in SUPPLIES:
                if ports.get(net, ("",))[0] != "inout":
                    findings.fault(path, "no inout supply port %s" % net)

    # LEF
    lef = read_lef(args.lef)
    if lef["name"] != args.top:
        findings.fault(args.lef, "the macro is %s, not %s" % (lef["name"], args.top))
    signal_pins = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    compare_bits(findings, args.lef, reference, {name: pin["direction"] for name, pin in signal_pins.items()})
    compare_widths(findings, args.lef, reference_ports, bus_ranges(signal_pins))
    for name, pin in sorted(signal_pins.items()):
        if not pin["shapes"]:
            findings.fault(args.lef, "pin %s has no shape" % name)
        elif len(edges_touched(pin["shapes"], lef["size"])) != 1:
            findings.fault(args.lef, "pin %s touches %d edges of the outline, not one" % (
                name, len(edges_touched(pin["shapes"], lef["size"]))))
    for net, (use, _) in SUPPLIES.items():
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            findings.fault(args.lef, "no %s pin %s" % (use.lower(), net))
        elif not pin["shapes"] or {shape[0] for shape in pin["shapes"]} != {SUPPLY_LAYER}:
            findings.fault(args.lef, "supply pin %s is not on %s alone" % (net, SUPPLY_LAYER))
    findings.note("LEF %s: %d signal pins, outline %.3f x %.3f um, obstructions on %s" % (
        args.lef, len(signal_pins), lef["size"][0], lef["size"][1], " ".join(sorted(lef["obstructions"]))))

    # LIBERTY
    clock_pins = None
    for path in args.liberty:
        model = read_liberty(path)
        if model["name"] != args.top:
            findings.fault(path, "the cell is %s, not %s" % (model["name"], args.top))
        compare_bits(findings, path, reference, {name: pin["direction"] for name, pin in model["pins"].items()})
        compare_widths(findings, path, reference_ports, model["buses"])
        for net, (_, pg_type) in SUPPLIES.items():
            if model["supplies"].get(net) != pg_type:
                findings.fault(path, "no %s pin %s" % (pg_type, net))
        clocks = sorted(name for name, pin in model["pins"].items() if pin["clock"])
        if clock_pins is None:
            clock_pins = clocks
        elif clocks != clock_pins:
            findings.fault(path, "clock pins %s, in %s %s" % (" ".join(clocks), args.liberty[0], " ".join(clock_pins)))
        findings.note("Liberty %s: %d pins, clock pins %s, area %s, leakage %s" % (
            path, len(model["pins"]), " ".join(clocks), model["area"], model["leakage"]))

    # PIN ORDER
    if args.pin_order is None:
        findings.note("pin order: no table given, so pin edges and layers are held to nothing but the outline")
        return
    rows = read_pin_order(args.pin_order)
    names = [row[0] for row in rows]
    for name in sorted({name for name in names if names.count(name) > 1}):
        findings.fault(args.pin_order, "pin %s is listed more than once" % name)
    compare_bits(findings, args.pin_order, reference, {name: reference.get(name, "unknown") for name in names})
    for name, edge, layer in rows:
        pin = signal_pins.get(name)
        if pin is None or not pin["shapes"]:
            continue
        touched = edges_touched(pin["shapes"], lef["size"])
        if touched != {edge}:
            findings.fault(args.pin_order, "pin %s is listed on the %s edge, in the LEF on %s" % (
                name, edge, " and ".join(sorted(touched)) or "no edge"))
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {layer}:
            findings.fault(args.pin_order, "pin %s is listed on %s, in the LEF on %s" % (
                name, layer, " and ".join(sorted(layers))))
    findings.note("pin order %s: %d pins" % (args.pin_order, len(rows)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the first is the reference")
    parser.add_argument("--pg-netlist")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pin-order")
    args = parser.parse_args()

    findings = Findings()
    try:
        check(args, findings)
    except ViewError as error:
        for line in findings.lines:
            print(line)
        print("view check: %s" % error)
        print("view check FAILS: an input can't be read")
        return 2
    for line in findings.lines:
        print(line)
    for fault in findings.faults[:40]:
        print(fault)
    if len(findings.faults) > 40:
        print("and %d more faults" % (len(findings.faults) - 40))
    if findings.faults:
        print("view check FAILS: %d faults" % len(findings.faults))
        return 1
    print("view check passes: ports, directions and bus widths agree in every view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
