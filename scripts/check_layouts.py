#!/usr/bin/env python3
"""Routed layouts against the signed-off ones"""

import argparse
import hashlib
import os
import re
import sys

NAME = "layouts"
SUM = re.compile(r"^([0-9a-f]{64}) [ *]build/(\w+)/6_final\.def$")


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def give_up(text):
    say("cannot run: " + text)
    sys.exit(2)


def read_record(path):
    """Signed-off sum of each level. Lines that begin with # are skipped,
    as sha256sum -c skips them."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        give_up("%s: %s" % (path, error.strerror))
    sums = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = SUM.match(line)
        if not match:
            give_up("%s line %d is not a SHA-256 sum and build/LEVEL/6_final.def" % (path, number))
        digest, level = match.groups()
        if level in sums:
            give_up("%s line %d gives %s a second time" % (path, number, level))
        sums[level] = digest
    return sums


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="*", default=[])
    options = parser.parse_args()

    if not options.levels:
        give_up("no levels given")
    sums = read_record(options.record)
    say("comparing %d routed DEFs in %s with %s" % (len(options.levels), options.build, options.record))

    # Compare every level, so that one failure still shows the others
    matched = []
    missing = []
    differing = []
    for level in options.levels:
        path = os.path.join(options.build, level, "6_final.def")
        if level not in sums:
            say("MISSING %s has no sum in %s" % (level, options.record))
            missing.append(level)
            continue
        if not os.path.isfile(path):
            say("MISSING %s has no routed DEF %s" % (level, path))
            missing.append(level)
            continue
        try:
            digest = file_sum(path)
        except OSError as error:
            say("MISSING %s: %s: %s" % (level, path, error.strerror))
            missing.append(level)
            continue
        if digest == sums[level]:
            say("%s %s matches the signed-off layout" % (level, digest[:16]))
            matched.append(level)
        else:
            say("MISMATCH %s rebuilt %s, signed off %s" % (level, digest[:16], sums[level][:16]))
            differing.append(level)

    failed = missing + differing
    if failed:
        say("FAIL %d of %d levels are not the signed-off layout: %s"
            % (len(failed), len(options.levels), " ".join(failed)))
        return 2 if missing else 1
    say("PASS %d of %d levels are the signed-off layout" % (len(matched), len(options.levels)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
