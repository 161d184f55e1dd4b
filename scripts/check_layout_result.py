#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import math
import os
import re
import sys


class Unreadable(Exception):
    pass


# The timer reports its infinity, about 1e42 ps here, for a mode or corner
# with no timed path. Such a figure is taken as no figure at all, because a
# session that lost its constraints would otherwise pass.
LARGEST_SLACK_PS = 1e6


def read_summary(path, stage):
    if not os.path.exists(path):
        raise Unreadable("%s is missing" % path)
    with open(path) as stream:
        lines = [line for line in stream.read().splitlines() if line.strip()]
    if len(lines) != 1:
        raise Unreadable("%s has %d lines, not one" % (path, len(lines)))
    words = lines[0].split()
    if words[0] != stage:
        raise Unreadable("%s is the summary of %s, not of %s" % (path, words[0], stage))

    figures = {}
    for word in words[1:]:
        key, equals, value = word.partition("=")
        if not equals:
            raise Unreadable("%s: can't read '%s'" % (path, word))
        figures[key] = value
    slacks = {}
    for key in ("wns_ps", "hold_ps"):
        if key not in figures:
            raise Unreadable("%s has no %s" % (path, key))
        try:
            value = float(figures[key])
        except ValueError:
            raise Unreadable("%s: %s=%s is no number" % (path, key, figures[key]))
        if not math.isfinite(value) or abs(value) >= LARGEST_SLACK_PS:
            raise Unreadable("%s: %s=%s, no timed path" % (path, key, figures[key]))
        slacks[key] = value
    return slacks


def read_violations(log_pattern):
    for log in sorted(glob.glob(log_pattern)):
        with open(log) as stream:
            for line in stream:
                found = re.match(r"FINAL router violations (\d+), antenna violations (\d+)", line)
                if found:
                    return int(found.group(1)), int(found.group(2))
    raise Unreadable("no line on router violations in %s" % log_pattern)


# A row is a key and its reason, as the sign-off reads them.
def read_pending(path):
    if not os.path.exists(path):
        raise Unreadable("%s is missing" % path)
    keys = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) < 2 or not words[1].strip():
                raise Unreadable("%s:%d: row %s has no reason" % (path, number, words[0]))
            keys.append(words[0])
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatchcase(item, key) or key == item.rsplit(":", 1)[0] for key in keys)


# Exit 1 on a miss that signoff/pending doesn't list, 2 when an input can't
# be read.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the final stage's summaries")
    parser.add_argument("--summary", action="append", required=True, metavar="MODE/CORNER=STAGE",
                        help="a summary that the final stage writes, STAGE.summary")
    parser.add_argument("--logs", required=True, help="pattern of the final stage's logs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="etsch_niu")
    args = parser.parse_args()

    sessions = []
    errors = []
    for entry in args.summary:
        view, equals, stage = entry.partition("=")
        if not equals or view.count("/") != 1:
            errors.append("--summary %s is not MODE/CORNER=STAGE" % entry)
            continue
        try:
            slacks = read_summary(os.path.join(args.reports, stage + ".summary"), stage)
        except Unreadable as error:
            errors.append(str(error))
            continue
        sessions.append((view, slacks))
    try:
        router, antenna = read_violations(args.logs)
        pending = read_pending(args.pending)
    except Unreadable as error:
        errors.append(str(error))
    if errors:
        for error in errors:
            print("layout result: can't check: " + error)
        sys.exit(2)

    # SLACK
    failures = []
    for view, slacks in sessions:
        print("%-10s setup %8.1f ps, hold %6.1f ps" % (view.replace("/", " "), slacks["wns_ps"], slacks["hold_ps"]))
        for check, slack in (("setup", slacks["wns_ps"]), ("hold", slacks["hold_ps"])):
            if slack >= 0:
                continue
            item = "%s:slack:%s/%s" % (args.name, check, view)
            if listed(pending, item):
                print("pending: %s %.1f ps" % (item, slack))
            else:
                failures.append("%s %.1f ps" % (item, slack))

    # ROUTING
    print("router violations %d, antenna violations %d" % (router, antenna))
    if router > 0 and not listed(pending, args.name + ":routing:router"):
        failures.append("%s:routing:router %d violations" % (args.name, router))
    if antenna > 0 and not listed(pending, args.name + ":antenna:antenna"):
        failures.append("%s:antenna:antenna %d violations" % (args.name, antenna))

    for failure in failures:
        print("FAIL " + failure + ", not listed in " + args.pending)
    if failures:
        sys.exit(1)
    print("PASS layout result")


if __name__ == "__main__":
    main()
