#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys


def read_summary(path):
    with open(path) as stream:
        text = stream.read()
    figures = dict(re.findall(r"(\w+)=(-?[0-9.]+)", text))
    for key in ("wns_ps", "hold_ps"):
        if key not in figures:
            sys.exit("layout result: %s has no %s" % (path, key))
    return {key: float(value) for key, value in figures.items()}


def read_violations(log_pattern):
    logs = sorted(glob.glob(log_pattern))
    for log in logs:
        with open(log) as stream:
            for line in stream:
                found = re.match(r"FINAL router violations (\d+), antenna violations (\d+)", line)
                if found:
                    return int(found.group(1)), int(found.group(2))
    sys.exit("layout result: no line on router violations in %s" % log_pattern)


def read_pending(path):
    keys = []
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and not line.startswith("#"):
                    keys.append(words[0])
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatchcase(item, key) or key == item.rsplit(":", 1)[0] for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--logs", required=True, help="pattern of the final stage's logs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="etsch_niu")
    args = parser.parse_args()

    if not os.path.exists(args.summary):
        sys.exit("layout result: %s is missing" % args.summary)
    figures = read_summary(args.summary)
    router, antenna = read_violations(args.logs)
    pending = read_pending(args.pending)

    failures = []
    print("setup %.1f ps, hold %.1f ps, router violations %d, antenna violations %d"
          % (figures["wns_ps"], figures["hold_ps"], router, antenna))
    if figures["wns_ps"] < 0 and not listed(pending, args.name + ":slack:setup/func/SS"):
        failures.append("negative setup slack %.1f ps" % figures["wns_ps"])
    if figures["hold_ps"] < 0 and not listed(pending, args.name + ":slack:hold/func/SS"):
        failures.append("negative hold slack %.1f ps" % figures["hold_ps"])
    if router > 0 and not listed(pending, args.name + ":routing:router"):
        failures.append("%d router violations" % router)
    if antenna > 0 and not listed(pending, args.name + ":antenna:antenna"):
        failures.append("%d antenna violations" % antenna)

    for failure in failures:
        print("FAIL " + failure + ", not listed in " + args.pending)
    if failures:
        sys.exit(1)
    print("PASS layout result")


if __name__ == "__main__":
    main()
