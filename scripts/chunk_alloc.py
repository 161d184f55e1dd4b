#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

SIZES = (128, 512)
SEEDS = (1, 2)


def run(command, rtl, bench, chunks, seed, folder):
    line = command.format(chunks=chunks, seed=seed, files="%s %s" % (rtl, bench))
    result = subprocess.run(line, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=900)
    log = os.path.join(folder, "chunks_%d_seed_%d.log" % (chunks, seed))
    with open(log, "w") as stream:
        stream.write(result.stdout)
    passed = result.returncode == 0 and "UNIT PASS" in result.stdout.splitlines()
    figure = [line for line in result.stdout.splitlines() if line.startswith("FIGURE")]
    print("%s  chunks %d seed %d  %s" % ("PASS" if passed else "FAIL", chunks, seed,
                                         figure[0] if figure else "no figure, see " + log))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/niu_chunk_alloc.sv")
    parser.add_argument("--bench", default="tests/chunk_alloc_tb.sv")
    parser.add_argument("--build", default="build/tb/chunk_alloc")
    parser.add_argument("--patch", help="a patch of the allocator that the bench must catch")
    args = parser.parse_args()

    command = os.environ.get("CHUNK_ALLOC_SIMULATOR")
    if not command:
        sys.exit("chunk allocator bench: CHUNK_ALLOC_SIMULATOR is not set (tools/sim.mk sets it)")
    os.makedirs(args.build, exist_ok=True)
    rtl = args.rtl
    if args.patch:
        rtl = os.path.join(args.build, "niu_chunk_alloc.sv")
        shutil.copy(args.rtl, rtl)
        with open(args.patch) as stream:
            patched = subprocess.run(["patch", "--no-backup-if-mismatch", rtl], stdin=stream,
                                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if patched.returncode != 0:
            sys.exit("chunk allocator bench: %s does not apply\n%s" % (args.patch, patched.stdout))

    results = [run(command, rtl, args.bench, chunks, seed, args.build) for chunks in SIZES for seed in SEEDS]
    if args.patch:
        if all(results):
            sys.exit("chunk allocator bench: every run passes with %s" % args.patch)
        print("the bench catches %s" % args.patch)
        return
    if not all(results):
        sys.exit("chunk allocator bench: %d of %d runs failed" % (results.count(False), len(results)))


if __name__ == "__main__":
    main()
