#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate-level netlist and checks
that each chain's output shows it after exactly the chain's length."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16

# The 0011 stream repeats every four shifts. The marker ahead of it appears in
# no shift of the stream or of its inverse, so it pins each length exactly.
MARKER = "1101000111"
WINDOW = 64


def pattern(length):
    stream = MARKER + "0011" * (length // 4 + 1)
    return stream[:length]


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit():
                chains[int(words[0])] = (words[1], int(words[2]))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit("scan shift: %s lists chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    return chains


def top_inputs(netlist, top):
    """Input ports of the top module with their widths, from its declarations."""
    inputs = {}
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*input\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
                if match:
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(1) else 1
                    inputs[match.group(4)] = width
    if not inputs:
        sys.exit("scan shift: no inputs of module %s in %s" % (top, netlist))
    return inputs


def threshold_wrappers(netlist, cell_dir, path):
    """The cell models come for RVT only. The LVT and SLVT cells of the
    netlist get a wrapper around their RVT twin, which has the same function."""
    used = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(\w+_ASAP7_75t_(L|SL))\s", line)
            if match:
                used.add(match.group(1))

    ports = {}
    for model in glob.glob(os.path.join(cell_dir, "*.v")):
        with open(model) as stream:
            text = stream.read()
        for match in re.finditer(r"^module (\w+_ASAP7_75t_R)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            body = match.group(3)
            directions = []
            for name in match.group(2).replace("\n", " ").split(","):
                name = name.strip()
                kind = "output" if re.search(r"^\s*output\b[^;]*\b%s\b" % re.escape(name), body, re.M) else "input"
                directions.append((kind, name))
            ports[match.group(1)] = directions

    with open(path, "w") as stream:
        for cell in sorted(used):
            twin = re.sub(r"_(L|SL)$", "_R", cell)
            if twin not in ports:
                sys.exit("scan shift: no model of %s for %s" % (twin, cell))
            names = [name for _, name in ports[twin]]
            stream.write("module %s (%s);\n" % (cell, ", ".join(names)))
            for kind, name in ports[twin]:
                stream.write("  %s %s;\n" % (kind, name))
            stream.write("  %s twin (%s);\n" % (twin, ", ".join(".%s(%s)" % (n, n) for n in names)))
            stream.write("endmodule\n\n")


def write_testbench(path, top, inputs, stream_bits, cycles):
    held = {
        "clk_core": None,
        "scan_in": None,
        "test_mode": "1'b1",
        "scan_en": "1'b1",
    }
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  localparam int CYCLES = %d;" % cycles,
        "  localparam logic [0:%d] STREAM = %d'b%s;" % (cycles - 1, cycles, stream_bits),
        "  logic clk_core = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (CHAINS - 1),
        "  wire  [%d:0] scan_out;" % (CHAINS - 1),
        "",
        "  %s dut (" % top,
    ]
    connections = [".scan_out(scan_out)"]
    for name, width in sorted(inputs.items()):
        if name in held:
            connections.append(".%s(%s)" % (name, held[name] or name))
        else:
            # Other inputs are held at 0, resets and the divider reset
            # released, none of which a shift depends on.
            value = "1'b1" if name.startswith(("rst_", "div_rst")) else "%d'b0" % width
            connections.append(".%s(%s)" % (name, value))
    lines.append(",\n".join("    " + c for c in connections))
    lines += [
        "  );",
        "",
        "  // Inputs change and outputs are read at the falling edge, clocked at",
        "  // the shift mode's 10 ns.",
        "  initial begin",
        "    scan_in = {%d{STREAM[0]}};" % CHAINS,
        "    for (int shift = 1; shift < CYCLES; shift++) begin",
        "      #5 clk_core = 1'b1;",
        "      #5 clk_core = 1'b0;",
        '      $display("SHIFT %0d %b", shift, scan_out);',
        "      scan_in = {%d{STREAM[shift]}};" % CHAINS,
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def latency(bits, stream_bits, expected):
    """The chain length that the output shows, the expected one first."""
    for length in [expected] + [n for n in range(1, len(bits)) if n != expected]:
        shown = [bits.get(shift) for shift in range(length, len(stream_bits))]
        if len(shown) < WINDOW:
            continue
        want = [str(int(stream_bits[shift - length]) ^ (length & 1)) for shift in range(length, len(stream_bits))]
        if shown == want:
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitch")
    parser.add_argument("--top", default="etsch_niu")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", required=True, help="folder of the macro models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files}, {top} and {work}")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.cells, args.models):
        if not os.path.exists(path):
            sys.exit("scan shift: %s is missing" % path)
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    cycles = max(length for _, length in chains.values()) + WINDOW
    stream_bits = pattern(cycles)

    # SIMULATION FILES
    wrappers = os.path.join(args.work, "threshold_cells.v")
    threshold_wrappers(args.netlist, args.cells, wrappers)
    testbench = os.path.join(args.work, "scan_shift_tb.sv")
    write_testbench(testbench, args.top, top_inputs(args.netlist, args.top), stream_bits, cycles)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as stream:
        # empty.v holds the physical cells (taps, fill); dff.v stays out,
        # because it replaces the kit's flops.
        cell_models = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
        cell_models.append(os.path.join(args.cells, "empty.v"))
        macro_models = sorted(glob.glob(os.path.join(args.models, "fakeram*.v"))
                              + glob.glob(os.path.join(args.models, "fakeregfile*.v")))
        for path in cell_models + [wrappers] + macro_models + [args.netlist, testbench]:
            stream.write(os.path.abspath(path) + "\n")

    # RUN
    command = args.simulator.format(files=files, top="scan_shift_tb", work=args.work)
    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)

    outputs = {}
    done = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "SHIFT":
                outputs[int(words[1])] = words[2]
            elif words[:2] == ["SHIFT", "DONE"]:
                done = True
    if result.returncode != 0 or not done or len(outputs) != cycles - 1:
        print("scan shift: the simulation ended with status %d after %d of %d shifts (see %s)"
              % (result.returncode, len(outputs), cycles - 1, log_path))
        return 1

    # CHECK
    # scan_out is printed MSB first, so chain i is character 15 - i.
    report = ["%-6s %-9s %7s %9s  %s" % ("chain", "domain", "length", "observed", "result")]
    failed = 0
    for index in range(CHAINS):
        domain, length = chains[index]
        bits = {shift: word[CHAINS - 1 - index] for shift, word in outputs.items()}
        bits[0] = "x"
        observed = latency(bits, stream_bits, length)
        passed = observed == length
        failed += not passed
        report.append("%-6d %-9s %7d %9s  %s" % (index, domain, length,
                                                 observed if observed else "none", "pass" if passed else "FAIL"))
    report.append("%d of %d chains shift correctly" % (CHAINS - failed, CHAINS))
    with open(os.path.join(args.work, "scan_shift.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
