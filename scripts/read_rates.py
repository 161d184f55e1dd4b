#!/usr/bin/env python3
# Read rates of the workload run and of the fixed 500-cycle run over seeds,
# with tb/read_rate_probe.sv bound into the RTL. The probe's counts must
# agree with the testbench's FIGURE lines. Exits 1 when a run fails, the two
# disagree, or a rate misses its goal: 99% on both ports in every workload
# run and 100% on both ports in the fixed 500-cycle run.
#
# BENCH_SIMULATOR (tools/sim.mk) builds the testbench; {top}, {files},
# {incdirs}, {defines} and {build} are filled in.

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys

PROBE = "tb/read_rate_probe.sv"
WORKLOAD_GOAL = 99.0
RT500_GOAL = 100.0

# Miss classes by the age of the longest-waiting ID head, in core cycles:
# within the uncontended path to the R output register, within one more
# port clock cycle, and older.
LATENCY = {"A": 12, "B": 14}
RATIO = {"A": 2, "B": 4}


def verdict(text):
    lines = [line for line in text.splitlines() if line.startswith("BENCH")]
    if any(line.startswith("BENCH FAIL") for line in lines) or "%Error" in text:
        return "fail"
    if lines and lines[-1] == "BENCH PASS":
        return "pass"
    return "no verdict"


def build(design, bench, rtl, folder, command):
    files = [PROBE] + bench["files"]
    files += [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
    files += sorted(glob.glob("models/*.v") + glob.glob("models/*.sv"))
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        sys.exit("read rates: missing %s" % " ".join(missing))
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as stream:
        for name in files:
            stream.write(os.path.abspath(name) + "\n")
    incdirs = " ".join("-I" + shlex.quote(os.path.abspath(name))
                       for name in bench.get("inc", []) + design.get("inc", []))
    line = command.format(top=bench["top"], files=shlex.quote(file_list), incdirs=incdirs, defines="",
                          build=shlex.quote(os.path.join(folder, "obj")))
    with open(os.path.join(folder, "build.log"), "w") as stream:
        status = subprocess.run(line, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(folder, "obj", "V" + bench["top"])
    if status != 0 or not os.path.exists(binary):
        sys.exit("read rates: the build failed, see %s/build.log" % folder)
    return binary


def run(binary, plusargs, period, folder):
    name = plusargs.replace("+", "").replace(" ", "_")
    command = [os.path.abspath(binary)] + plusargs.split() + ["+period_ns=%s" % period]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    with open(os.path.join(folder, name + ".log"), "w") as stream:
        stream.write(result.stdout)
    return parse(plusargs, result.stdout)


def parse(plusargs, text):
    row = {"run": plusargs, "verdict": verdict(text), "figures": {}, "ports": {}}
    for match in re.finditer(r"^FIGURE (\S+) (\S+)$", text, re.M):
        row["figures"][match.group(1)] = float(match.group(2))
    for match in re.finditer(r"^RATE PROBE port (\w) edges (\d+) beats (\d+) missed (\d+) ar_stalled (\d+) "
                             r"ar_held_chunks (\d+) cycles_without_chunks (\d+)$", text, re.M):
        keys = ("edges", "beats", "missed", "ar_stalled", "ar_held", "cycles_held")
        row["ports"].setdefault(match.group(1), {}).update(
            {key: int(value) for key, value in zip(keys, match.groups()[1:])})
    for match in re.finditer(r"^RATE PROBE port (\w) chunks_mean (\S+) chunks_peak (\d+)$", text, re.M):
        port = row["ports"].setdefault(match.group(1), {})
        port["chunks_mean"] = float(match.group(2))
        port["chunks_peak"] = int(match.group(3))
    for match in re.finditer(r"^RATE PROBE port (\w) misses no_head (\d+) backlog (\d+) ages(.*)$", text, re.M):
        port = row["ports"].setdefault(match.group(1), {})
        port["no_head"] = int(match.group(2))
        port["backlog"] = int(match.group(3))
        port["ages"] = {int(age): int(count) for age, count in
                        (item.split(":") for item in match.group(4).split())}
    return row


def classes(port, counts):
    latency = LATENCY[port]
    ratio = RATIO[port]
    ages = counts.get("ages", {})
    inside = sum(count for age, count in ages.items() if age < latency)
    next_edge = sum(count for age, count in ages.items() if latency <= age < latency + ratio)
    later = sum(count for age, count in ages.items() if age >= latency + ratio)
    return counts.get("no_head", 0), inside, next_edge, later


def check(row, rate_figures):
    problems = []
    if row["verdict"] != "pass":
        problems.append("run ended %s" % row["verdict"])
    for port, figure in rate_figures.items():
        counts = row["ports"].get(port)
        if counts is None or figure not in row["figures"]:
            problems.append("port %s: no probe count or no %s" % (port, figure))
            continue
        rate = 100.0 * counts["beats"] / counts["edges"]
        if abs(rate - row["figures"][figure]) > 0.006:
            problems.append("port %s: probe %.2f%%, testbench %.2f%%" % (port, rate, row["figures"][figure]))
        if counts["missed"] != counts["edges"] - counts["beats"]:
            problems.append("port %s: %d missed edges, but %d edges and %d beats"
                            % (port, counts["missed"], counts["edges"], counts["beats"]))
    return problems


def table(rows, rate_figures):
    header = ["run"]
    for port in ("A", "B"):
        lat, ratio = LATENCY[port], RATIO[port]
        header += ["%s rate" % port, "%s missed" % port, "%s no head" % port, "%s 0-%d" % (port, lat - 1),
                   "%s %d-%d" % (port, lat, lat + ratio - 1), "%s %d+" % (port, lat + ratio),
                   "%s backlog" % port, "%s AR stalled" % port, "%s AR held" % port, "%s cycles held" % port,
                   "%s chunks mean" % port, "%s chunks peak" % port]
    lines = [header]
    for row in rows:
        line = [row["run"]]
        for port in ("A", "B"):
            counts = row["ports"].get(port, {})
            rate = row["figures"].get(rate_figures[port])
            line += ["%.2f" % rate if rate is not None else "-", str(counts.get("missed", "-"))]
            line += [str(value) for value in classes(port, counts)]
            line += [str(counts.get(key, "-")) for key in ("backlog", "ar_stalled", "ar_held", "cycles_held")]
            line += ["%.1f" % counts["chunks_mean"] if "chunks_mean" in counts else "-", str(counts.get("chunks_peak", "-"))]
        lines.append(line)
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return "\n".join("  ".join(cell.rjust(width) for cell, width in zip(line, widths)) for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to measure")
    parser.add_argument("--build", default="build/tb/rates")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 13)))
    parser.add_argument("--rt500-seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    command = os.environ.get("BENCH_SIMULATOR")
    if not command:
        sys.exit("read rates: BENCH_SIMULATOR is not set (tools/sim.mk sets it)")
    with open(args.design) as stream:
        design = json.load(stream)
    bench = design.get("bench") or {}
    period = design["clocks"][0]["period_ns"]

    binary = build(design, bench, args.rtl, args.build, command)
    workload = ["+test=workload +seed=%d" % seed for seed in args.seeds]
    rt500 = ["+test=rt500 +seed=%d" % seed for seed in args.rt500_seeds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, binary, plusargs, period, args.build) for plusargs in workload + rt500]
        rows = [future.result() for future in futures]

    # TABLES
    workload_figures = {"A": "read_rate_a_pct", "B": "read_rate_b_pct"}
    rt500_figures = {"A": "read_rate_a_rt500_pct", "B": "read_rate_b_rt500_pct"}
    report = "RTL: %s\n\nworkload\n%s\n\nfixed 500-cycle round trip\n%s\n" % (
        os.path.abspath(args.rtl), table(rows[:len(workload)], workload_figures),
        table(rows[len(workload):], rt500_figures))

    # CHECKS
    failures = []
    for row in rows[:len(workload)]:
        failures += ["%s: %s" % (row["run"], text) for text in check(row, workload_figures)]
        for port, figure in workload_figures.items():
            if row["figures"].get(figure, 0.0) < WORKLOAD_GOAL:
                failures.append("%s: port %s at %.2f%%, goal %.0f%%"
                                % (row["run"], port, row["figures"].get(figure, 0.0), WORKLOAD_GOAL))
    for row in rows[len(workload):]:
        failures += ["%s: %s" % (row["run"], text) for text in check(row, rt500_figures)]
        for port, figure in rt500_figures.items():
            if row["figures"].get(figure, 0.0) < RT500_GOAL:
                failures.append("%s: port %s at %.2f%%, goal %.0f%%"
                                % (row["run"], port, row["figures"].get(figure, 0.0), RT500_GOAL))

    report += "\n" + ("\n".join(failures) if failures else "every rate meets its goal") + "\n"
    with open(os.path.join(args.build, "read_rates.txt"), "w") as stream:
        stream.write(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
