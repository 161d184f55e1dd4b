#!/usr/bin/env python3
# Applies each mutant patch of tests/cases to a copy of the RTL and runs the
# testbench runs of design.json on it. A mutant is caught when a run fails or
# hangs, as in the sign-off's mutants check. The unmutated RTL must pass every
# run first, so that a failure can be laid on the mutant. Every mutant_*.patch
# must be caught. A survivor_*.patch changes only what the specification
# leaves free and must pass every run, so that its record is kept up to date.
#
# The simulator command lines come from tools/sim.mk: MUTANT_SIMULATOR builds
# the testbench ({top}, {files}, {incdirs}, {build}), and MUTANT_ARGS are the
# run-time arguments of every run.

import argparse
import concurrent.futures
import glob
import json
import os
import shlex
import shutil
import subprocess
import sys
import time


def verdict(text):
    lines = [line for line in text.splitlines() if line.startswith("BENCH")]
    if any(line.startswith("BENCH FAIL") for line in lines) or "%Error" in text:
        return "fail"
    if lines and lines[-1] == "BENCH PASS":
        return "pass"
    return "no verdict"


def build(design, bench, root, folder, command):
    files = bench["files"] + [os.path.join(root, name) for name in design["files"]]
    files += sorted(glob.glob("models/*.v") + glob.glob("models/*.sv"))
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as stream:
        for name in files:
            stream.write(os.path.abspath(name) + "\n")
    incdirs = " ".join("-I" + shlex.quote(os.path.abspath(name))
                       for name in bench.get("inc", []) + design.get("inc", []))
    line = command.format(top=bench["top"], files=shlex.quote(file_list), incdirs=incdirs,
                          build=shlex.quote(os.path.join(folder, "obj")))
    with open(os.path.join(folder, "build.log"), "w") as stream:
        status = subprocess.run(line, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(folder, "obj", "V" + bench["top"])
    if status != 0 or not os.path.exists(binary):
        return None
    return binary


def run(binary, plusargs, period, extra, folder, limit):
    name = plusargs.replace("+", "").replace(" ", "_")
    command = ([os.path.abspath(binary)] + plusargs.split() + ["+period_ns=%s" % period]
               + shlex.split(extra))
    begin = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=limit)
        text = result.stdout
        outcome = verdict(text)
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        outcome = "hang"
    seconds = time.time() - begin
    with open(os.path.join(folder, name + ".log"), "w") as stream:
        stream.write(text)
    first = [line for line in text.splitlines() if line.startswith("BENCH FAIL")][:1]
    return plusargs, outcome, seconds, first[0] if first else ""


def run_all(binary, runs, period, extra, folder, limit, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, binary, plusargs, period, extra, folder, limit) for plusargs in runs]
        return [future.result() for future in futures]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/tb/mutants")
    parser.add_argument("--cases", nargs="+", default=sorted(glob.glob("tests/cases/mutant_*.patch"))
                        + sorted(glob.glob("tests/cases/survivor_*.patch")))
    parser.add_argument("--runs", nargs="+", help="plusargs of the runs to make (default: those of design.json)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=120.0, help="seconds after which a run counts as hung")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    command = os.environ.get("MUTANT_SIMULATOR")
    extra = os.environ.get("MUTANT_ARGS", "")
    if not command:
        sys.exit("mutant kills: MUTANT_SIMULATOR is not set (tools/sim.mk sets it)")
    with open(args.design) as stream:
        design = json.load(stream)
    bench = design.get("bench") or {}
    runs = args.runs or bench.get("plusargs")
    if not design.get("files") or not bench.get("files") or not runs:
        sys.exit("mutant kills: %s lacks the design files, the bench files or the bench plusargs" % args.design)
    period = design["clocks"][0]["period_ns"]
    if not args.cases:
        sys.exit("mutant kills: no mutant patches")

    # UNMUTATED DESIGN
    folder = os.path.join(args.build, "unmutated")
    binary = build(design, bench, ".", folder, command)
    if binary is None:
        sys.exit("mutant kills: the unmutated build failed, see %s/build.log" % folder)
    print("%-26s %-40s %8s  %s" % ("design", "run", "seconds", "result"))
    failed = 0
    total = 0.0
    for plusargs, outcome, seconds, first in run_all(binary, runs, period, extra, folder, args.limit, args.jobs):
        total += seconds
        failed += outcome != "pass"
        print("%-26s %-40s %8.2f  %s%s" % ("unmutated", plusargs, seconds, outcome, (": " + first) if first else ""))
    print("%-26s %-40s %8.2f" % ("unmutated", "all runs", total))
    if failed:
        sys.exit("mutant kills: %d runs fail on the unmutated design, so no mutant can be judged" % failed)

    # MUTANTS
    wrong = []
    for case in args.cases:
        name = os.path.splitext(os.path.basename(case))[0]
        survives = name.startswith("survivor_")
        folder = os.path.join(args.build, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree("rtl", os.path.join(folder, "rtl"))
        with open(case) as stream:
            patched = subprocess.run(["patch", "-p1", "-s", "-d", folder], stdin=stream,
                                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if patched.returncode != 0:
            print("%-26s %-40s %8s  patch failed: %s" % (name, "", "", patched.stdout.strip()))
            wrong.append(name)
            continue
        binary = build(design, bench, folder, folder, command)
        if binary is None:
            print("%-26s %-40s %8s  build failed, see %s/build.log" % (name, "", "", folder))
            wrong.append(name)
            continue
        caught = []
        for plusargs, outcome, seconds, first in run_all(binary, runs, period, extra, folder, args.limit, args.jobs):
            print("%-26s %-40s %8.2f  %s%s" % (name, plusargs, seconds, outcome, (": " + first) if first else ""))
            if outcome != "pass":
                caught.append(plusargs)
        if caught:
            print("%-26s caught by %s%s" % (name, ", ".join(caught), ", but it should survive" if survives else ""))
        else:
            print("%-26s survived%s" % (name, "" if survives else ", but it should be caught"))
        if bool(caught) == survives:
            wrong.append(name)

    print("mutant kills: %d of %d mutants as expected%s" % (len(args.cases) - len(wrong), len(args.cases),
                                                          (", not " + ", ".join(wrong)) if wrong else ""))
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
