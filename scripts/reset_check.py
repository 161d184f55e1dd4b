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
    log = os.path.join(args.build, "reset_check.log")
    command = command.format(files=shlex.quote(file_list), top=TOP)
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()

    passed = status == 0 and "RESET CHECK PASS" in text
    for line in text.splitlines():
        if "RESET CHECK" in line or "ports up" in line:
            print(line)
    if "RESET CHECK" not in text:
        print("reset check: the simulation ended without a verdict (exit %d), see %s" % (status, log))
        sys.exit(2)
    if args.expect_fail:
        if passed:
            print("reset check: the bad design passed, so the check is broken")
            sys.exit(1)
        print("reset check rejected the bad design as it must")
        return
    if not passed:
        print("reset check failed (exit %d), see %s" % (status, log))
        sys.exit(1)


if __name__ == "__main__":
    main()
