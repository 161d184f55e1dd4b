#!/usr/bin/env python3
"""Changes the function of the gate that drives the macro pin that gate.txt
names, in a copy of a flat netlist: a buffer becomes an inverter, an AND an
OR, and so on, with the same pins."""

import argparse
import os
import re
import sys

# Same pins, other function; the size does not matter to the proof.
COUNTERPARTS = {
    "BUF": "INVx2", "INV": "BUFx2",
    "AND2": "OR2x2", "OR2": "AND2x2",
    "NAND2": "NOR2x1", "NOR2": "NAND2x1",
    "XOR2": "XNOR2x1", "XNOR2": "XOR2x1",
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

spec = dict(line.split() for line in open(os.path.join(os.path.dirname(__file__), "gate.txt")) if line.strip())
macro, pin = spec["macro"], spec["pin"]

text = open(args.netlist).read()
instance = re.search(r"^\s*\w+\s+\\?" + re.escape(macro) + r"\s+\((.*?)\);", text, re.M | re.S)
if instance is None:
    sys.exit("change: %s is not in %s" % (macro, args.netlist))
connection = re.search(r"\." + re.escape(pin) + r"\(\s*([^\s()]+)\s*\)", instance.group(1))
if connection is None:
    sys.exit("change: %s has no single-bit pin %s" % (macro, pin))
net = connection.group(1)

driver = re.search(r"^(\s*)(\w+?)(x\w*?)(_ASAP7_75t_\w+)(\s+\S+\s+\([^;]*?\.Y\(" + re.escape(net) + r"\)[^;]*;)",
                   text, re.M | re.S)
if driver is None:
    sys.exit("change: no gate with output Y drives %s" % net)
function = driver.group(2)
if function not in COUNTERPARTS:
    sys.exit("change: the driver of %s is a %s, which has no counterpart here" % (net, function + driver.group(3)))

cell = COUNTERPARTS[function] + driver.group(4)
changed = driver.group(1) + cell + driver.group(5)
with open(args.output, "w") as stream:
    stream.write(text[:driver.start()] + changed + text[driver.end():])
name = driver.group(5).split()[0]
print("changed %s from %s to %s, the driver of %s.%s" % (name, function + driver.group(3) + driver.group(4), cell, macro, pin))
