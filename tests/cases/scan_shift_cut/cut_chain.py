#!/usr/bin/env python3
"""Opens one scan chain of a stitched netlist at the scan input of the flop
that cut.txt names by chain and position."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--order", required=True, help="chain order file of the stitch")
parser.add_argument("--output", required=True)
args = parser.parse_args()

spec = dict(line.split() for line in open(os.path.join(os.path.dirname(__file__), "cut.txt")) if line.strip())
chain, position = spec["chain"], spec["position"]

flop = None
with open(args.order) as stream:
    for line in stream:
        words = line.split(None, 2)
        if words[:2] == [chain, position]:
            flop = words[2].strip().replace("\\", "")
if flop is None:
    sys.exit("cut: chain %s has no flop at %s" % (chain, position))

text = open(args.netlist).read()
start = text.find("\\%s " % flop)
if start < 0:
    start = text.find(" %s " % flop)
if start < 0:
    sys.exit("cut: %s is not in %s" % (flop, args.netlist))
end = text.index(";", start)
cell = re.sub(r"\.SI\([^)]*\)", ".SI()", text[start:end], count=1)
if cell == text[start:end]:
    sys.exit("cut: %s has no SI connection" % flop)
with open(args.output, "w") as stream:
    stream.write(text[:start] + cell + text[end:])
print("cut chain %s at the scan input of %s" % (chain, flop))
