#!/usr/bin/env python3
# Runs every testbench run of design.json on the RTL from several random
# power-up states. The sign-off's bench check runs the RTL from one state;
# registers without a reset then hold whatever they power up with, and a
# fault that hangs on one of them shows only from some states. The fault
# that this test was written for (a port's take flag read before its clock
# first ticked) was first seen in the gate-level runs of the sign-off.
# Only the runs that fill a port's write quota catch it, and only from
# about one start in four, so --more gives those runs more starts.
#
# The simulator command lines come from tools/sim.mk: BENCH_START_SIMULATOR
# builds the testbench ({top}, {files}, {incdirs}, {build}), and
# BENCH_START_ARGS are the run-time arguments of one start ({seed}).

import argparse
import concurrent.futures
import glob
import json
import os
import shlex
import subprocess
import sys
import time

SEEDS = (1, 2, 3, 4, 5, 6, 7, 8)


def tests(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []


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
    parser.add_argument("--build", default="build/tb/starts")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(SEEDS))
    parser.add_argument("--more", nargs=2, action="append", default=[], metavar=("TEST", "STARTS"),
                        help="run the bench run of TEST from STARTS starts in place of the seed list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "BY"),
                        help="simulate BY in place of the design file FILE")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if some run fails (the self-test on a faulty design)")
    args = parser.parse_args()

    build_command = os.environ.get("BENCH_START_SIMULATOR")
    start_args = os.environ.get("BENCH_START_ARGS")
    if not build_command or not start_args:
        sys.exit("bench starts: BENCH_START_SIMULATOR or BENCH_START_ARGS is not set (tools/sim.mk sets them)")
    with open(args.design) as stream:
        design = json.load(stream)
    bench = design.get("bench") or {}
    if not design.get("files") or not bench.get("files") or not bench.get("plusargs"):
        sys.exit("bench starts: %s lacks the design files, the bench files or the bench plusargs" % args.design)
    period = design["clocks"][0]["period_ns"]

    files = list(design["files"])
    for original, replacement in args.replace:
        if original not in files:
            sys.exit("bench starts: %s is not a design file" % original)
        files[files.index(original)] = replacement
    files = bench["files"] + files + sorted(glob.glob("models/*.v") + glob.glob("models/*.sv"))
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        sys.exit("bench starts: missing %s" % " ".join(missing))

    # BUILD
    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as stream:
        for name in files:
            stream.write(os.path.abspath(name) + "\n")
    incdirs = " ".join("-I" + shlex.quote(os.path.abspath(name))
                       for name in bench.get("inc", []) + design.get("inc", []))
    line = build_command.format(top=bench["top"], files=shlex.quote(file_list), incdirs=incdirs,
                                build=shlex.quote(args.build))
    build_log = os.path.join(args.build, "build.log")
    with open(build_log, "w") as stream:
        status = subprocess.run(line, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(args.build, "V" + bench["top"])
    if status != 0 or not os.path.exists(binary):
        print("bench starts: the build failed (exit %d), see %s" % (status, build_log))
        sys.exit(2)

    # RUNS
    more = {}
    for test, starts in args.more:
        if not starts.isdigit() or int(starts) < 1:
            sys.exit("bench starts: %s is no number of starts" % starts)
        if not any(test in tests(plusargs) for plusargs in bench["plusargs"]):
            sys.exit("bench starts: no bench run has the test %s" % test)
        more[test] = int(starts)
    jobs = []
    for plusargs in bench["plusargs"]:
        starts = max([more[test] for test in tests(plusargs) if test in more], default=0)
        seeds = list(range(1, starts + 1)) if starts else args.seeds
        jobs += [(seed, plusargs) for seed in seeds]

    def run(job):
        seed, plusargs = job
        name = "%s.start%d" % (plusargs.replace("+", "").replace(" ", "_"), seed)
        command = ([os.path.abspath(binary)] + plusargs.split() + ["+period_ns=%s" % period]
                   + shlex.split(start_args.format(seed=seed)))
        begin = time.time()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.time() - begin
        with open(os.path.join(args.build, name + ".log"), "w") as stream:
            stream.write(result.stdout)
        first = [line for line in result.stdout.splitlines() if line.startswith("BENCH FAIL")][:1]
        return verdict(result.stdout), seconds, first

    failures = 0
    print("%-5s %-28s %8s  %s" % ("start", "run", "seconds", "result"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (seed, plusargs), (outcome, seconds, first) in zip(jobs, pool.map(run, jobs)):
            if outcome != "pass":
                failures += 1
            print("%-5d %-28s %8.2f  %s%s" % (seed, plusargs, seconds, outcome,
                                              (": " + first[0]) if first else ""))
    runs = len(jobs)
    print("bench starts: %d of %d runs failed" % (failures, runs))
    if args.expect_fail:
        if failures == 0:
            print("bench starts: the faulty design passed every start, so the test is too weak")
            sys.exit(1)
        print("bench starts rejected the faulty design as it must")
        sys.exit(0)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
