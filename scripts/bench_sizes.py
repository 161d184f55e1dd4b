#!/usr/bin/env python3

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
import time

SIZES = (96, 448)


def read_design(path):
    with open(path) as stream:
        design = json.load(stream)
    bench = design.get("bench") or {}
    if not design.get("files") or not bench.get("files") or not bench.get("plusargs"):
        sys.exit("bench sizes: %s lacks the design files, the bench files or the bench plusargs" % path)
    return design, bench


def verdict(text):
    lines = [line for line in text.splitlines() if line.startswith("BENCH")]
    if any(line.startswith("BENCH FAIL") for line in lines) or "%Error" in text:
        return "fail"
    if lines and lines[-1] == "BENCH PASS":
        return "pass"
    return "no verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--sizes", type=int, nargs="+", default=list(SIZES))
    args = parser.parse_args()

    command = os.environ.get("BENCH_SIMULATOR")
    if not command:
        sys.exit("bench sizes: BENCH_SIMULATOR is not set (tools/sim.mk sets it)")
    design, bench = read_design(args.design)
    period = design["clocks"][0]["period_ns"]
    files = bench["files"] + design["files"] + sorted(glob.glob("models/*.v") + glob.glob("models/*.sv"))
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        sys.exit("bench sizes: missing %s" % " ".join(missing))

    failures = 0
    print("%-8s %-40s %8s  %s" % ("entries", "run", "seconds", "result"))
    for size in args.sizes:
        build = os.path.join(args.build, "size_%d" % size)
        os.makedirs(build, exist_ok=True)
        file_list = os.path.join(build, "files.f")
        with open(file_list, "w") as stream:
            for name in files:
                stream.write(os.path.abspath(name) + "\n")
        incdirs = " ".join("-I" + shlex.quote(os.path.abspath(name)) for name in bench.get("inc", []) + design.get("inc", []))
        # The sign-off bench can't override parameters, so the size comes in
        # through a define that the testbench passes on to the design.
        line = command.format(top=bench["top"], files=shlex.quote(file_list), incdirs=incdirs,
                              defines="+define+TB_TRACKER_ENTRIES=%d" % size, build=shlex.quote(build))
        with open(os.path.join(build, "build.log"), "w") as stream:
            status = subprocess.run(line, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
        binary = os.path.join(build, "V" + bench["top"])
        if status != 0 or not os.path.exists(binary):
            print("%-8d %-40s %8s  %s" % (size, "build", "", "fail, see %s/build.log" % build))
            failures += 1
            continue
        for plusargs in bench["plusargs"]:
            name = plusargs.replace("+", "").replace(" ", "_")
            start = time.time()
            result = subprocess.run([os.path.abspath(binary)] + plusargs.split() + ["+period_ns=%s" % period],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            seconds = time.time() - start
            with open(os.path.join(build, name + ".log"), "w") as stream:
                stream.write(result.stdout)
            outcome = verdict(result.stdout)
            figures = [line.split(None, 1)[1] for line in result.stdout.splitlines()
                       if line.startswith("FIGURE") and "entries_filled" in line]
            if outcome != "pass":
                failures += 1
            print("%-8d %-40s %8.2f  %s%s" % (size, plusargs, seconds, outcome,
                                              (", " + ", ".join(figures)) if figures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
