#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

# Runs of the project's own beside those of design.json, each with the files
# that it adds. lookup_turns and ring_read_reset bind a check into the RTL,
# so a netlist can't run them and the sign-off's bench leaves them out.
OWN_RUNS = [
    ("+test=lookup_turns +seed=4", ["tb/lookup_turn_check.sv"]),
    ("+test=ring_read_reset +seed=13 +reset_captures=4", ["tb/ring_capture_check.sv"]),
]


def verdict(status, text):
    lines = [line for line in text.splitlines() if line.startswith("BENCH")]
    if any(line.startswith("BENCH FAIL") for line in lines) or status != 0:
        return "fail"
    if lines and lines[-1] == "BENCH PASS":
        return "pass"
    return "no verdict"


def run(command, plusargs, folder):
    name = plusargs.replace("+", "").replace(" ", "_")
    begin = time.time()
    result = subprocess.run(command + " " + plusargs, shell=True, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    seconds = time.time() - begin
    with open(os.path.join(folder, name + ".log"), "w") as stream:
        stream.write(result.stdout)
    cycles = re.findall(r"^FIGURE cycles (\d+)", result.stdout, re.MULTILINE)
    first = [line for line in result.stdout.splitlines()
             if line.startswith("BENCH FAIL") or line.startswith("ERROR:") or line.startswith("%Error")][:1]
    return plusargs, verdict(result.returncode, result.stdout), seconds, cycles[-1] if cycles else "-", \
        first[0] if first else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/tb/fourstate")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    command = os.environ.get("FOURSTATE_SIMULATOR")
    if not command:
        sys.exit("four-state bench: FOURSTATE_SIMULATOR is not set (tools/sim.mk sets it)")
    with open(args.design) as stream:
        design = json.load(stream)
    bench = design.get("bench") or {}
    if not design.get("files") or not bench.get("files") or not bench.get("plusargs"):
        sys.exit("four-state bench: %s lacks the design files, the bench files or the bench plusargs" % args.design)
    files = bench["files"] + design["files"] + sorted(glob.glob("models/*.v") + glob.glob("models/*.sv"))
    incdirs = bench.get("inc", []) + design.get("inc", [])

    # FILE LISTS
    os.makedirs(args.build, exist_ok=True)
    runs = [(plusargs, []) for plusargs in bench["plusargs"]] + OWN_RUNS
    jobs = []
    for index, (plusargs, extra) in enumerate(runs):
        file_list = os.path.join(args.build, "files_%d.f" % index)
        with open(file_list, "w") as stream:
            for name in files + extra:
                stream.write(os.path.abspath(name) + "\n")
        line = command.format(top=bench["top"], files=shlex.quote(file_list),
                              incdirs=" ".join("+incdir+" + shlex.quote(os.path.abspath(name)) for name in incdirs),
                              timescale=bench.get("timescale", "1ns/1ps"))
        jobs.append((line, plusargs))

    # RUNS
    print("%-45s %8s %9s  %s" % ("run", "cycles", "seconds", "result"))
    begin = time.time()
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, line, plusargs, args.build) for line, plusargs in jobs]
        for future in futures:
            plusargs, outcome, seconds, cycles, first = future.result()
            failed += outcome != "pass"
            print("%-45s %8s %9.1f  %s%s" % (plusargs, cycles, seconds, outcome, (": " + first) if first else ""))
    print("four-state bench: %d of %d runs passed in %.0f s at %d jobs" % (len(jobs) - failed, len(jobs),
                                                                          time.time() - begin, args.jobs))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
