#!/usr/bin/env python3
# Runs the NoC model of the testbench on flit sequences of tests/cases. The
# good sequence must pass, and each faulty one must end in the model's own
# error with the expected message.
#
# NOC_MODEL_SIMULATOR (tools/sim.mk) compiles and runs one case ({files},
# {top}, {case}).

import argparse
import os
import shlex
import subprocess
import sys

TOP = "noc_model_faults_tb"
FILES = ["tb/niu_reference_model.sv", "tb/noc_responder.sv", "tests/cases/noc_model_faults_tb.sv"]
CASES = {
    "good": None,
    "header_in_packet": "NoC request link: header inside packet",
    "open_at_end": "left without its tail at the end of the run",
    "no_credit": "NoC request link: flit sent without a credit",
    "credit_across_reset": "NoC request link: flit sent without a credit",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/tb/noc_model")
    args = parser.parse_args()

    command = os.environ.get("NOC_MODEL_SIMULATOR")
    if not command:
        sys.exit("noc model self-test: NOC_MODEL_SIMULATOR is not set (tools/sim.mk sets it)")
    missing = [name for name in FILES if not os.path.exists(name)]
    if missing:
        sys.exit("noc model self-test: missing %s" % " ".join(missing))
    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as stream:
        for name in FILES:
            stream.write(os.path.abspath(name) + "\n")

    wrong = 0
    for case, message in CASES.items():
        log = os.path.join(args.build, case + ".log")
        line = command.format(files=shlex.quote(file_list), top=TOP, case=case)
        with open(log, "w") as stream:
            status = subprocess.run(line, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
        with open(log) as stream:
            text = stream.read()
        ended = "NOC MODEL CASE %s ENDED" % case in text
        failed = status != 0 or "BENCH FAIL" in text
        if message is None:
            good = ended and not failed
            result = "passed" if good else "failed (exit %d), see %s" % (status, log)
        else:
            good = failed and message in text
            result = "rejected" if good else "not rejected with '%s' (exit %d), see %s" % (message, status, log)
        print("%-22s %s" % (case, result))
        wrong += not good
    if wrong:
        sys.exit("noc model self-test: %d of %d cases wrong" % (wrong, len(CASES)))
    print("noc model self-test: the good sequence passed and every fault was rejected")


if __name__ == "__main__":
    main()
