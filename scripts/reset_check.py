#!/usr/bin/env python3

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

TOP = "etsch_niu_reset_tb"
BENCH = "tb/etsch_niu_reset_tb.sv"
MODELS = sorted(glob.glob("models/*.v") + glob.glob("models/*.sv"))
# The power-on order of the integration notes, div_rst_n released together
# with one port reset at power-up, and both pulled low together and released
# together in mid-traffic.
CASES = ["power_on", "div_a_power_on", "div_b_power_on", "div_a_traffic", "div_b_traffic"]


def design_files(path):
    with open(path) as stream:
        design = json.load(stream)
    files = design.get("files") or []
    if not files:
        sys.exit("reset check: %s lists no design files" % path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="+", help="design files instead of those of design.json")
    parser.add_argument("--build", default="build/tb/reset_check")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check rejects the design")
    parser.add_argument("--cases", nargs="+", default=CASES, choices=CASES)
    args = parser.parse_args()

    command = os.environ.get("RESET_SIMULATOR")
    if not command:
        sys.exit("reset check: RESET_SIMULATOR is not set (tools/sim.mk sets it)")
    files = (args.rtl if args.rtl else design_files(args.design)) + MODELS
    missing = [name for name in files + [BENCH] if not os.path.exists(name)]
    if missing:
        sys.exit("reset check: missing %s" % " ".join(missing))

    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as stream:
        for name in files + [BENCH]:
            stream.write(os.path.abspath(name) + "\n")
    command = command.format(files=shlex.quote(file_list), top=TOP)
    failed = []
    for case in args.cases:
        log = os.path.join(args.build, case + ".log")
        with open(log, "w") as stream:
            status = subprocess.run(command + " +case=" + case, shell=True, stdout=stream,
                                    stderr=subprocess.STDOUT).returncode
        with open(log) as stream:
            text = stream.read()
        for line in text.splitlines():
            if "RESET CHECK" in line or "ports up" in line:
                print(line)
        if "RESET CHECK" not in text:
            print("reset check: case %s ended without a verdict (exit %d), see %s" % (case, status, log))
            sys.exit(2)
        if status != 0 or "RESET CHECK PASS" not in text:
            print("reset check: case %s failed (exit %d), see %s" % (case, status, log))
            failed.append(case)

    if args.expect_fail:
        if not failed:
            print("reset check: the bad design passed, so the check is broken")
            sys.exit(1)
        print("reset check rejected the bad design as it must")
        return
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
