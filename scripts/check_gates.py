#!/usr/bin/env python3
"""Clock gate check"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

NAME = "gates"
REPORT = re.compile(r"^jrx_gate_check: (.+) \((.+)\): (\d+) edges, (\d+) cycles judged, "
                    r"(\d+) with the enable at 1, (\d+) misses$")


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(lines, code, gates):
    """The first problem of one run, or None, and its gate reports"""
    reports = [REPORT.match(line) for line in lines]
    reports = [match for match in reports if match]
    failures = [line.strip() for line in lines if "BENCH FAIL" in line or line.startswith("FAIL ")]
    if failures:
        return failures[0], reports
    if code != 0:
        return "the simulator exited with %d" % code, reports
    if not any(line.strip() == "BENCH PASS" for line in lines):
        return "no BENCH PASS line", reports
    if len(reports) != gates:
        return "%d gate checks reported, %d expected" % (len(reports), gates), reports
    return None, reports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--check", required=True, action="append",
                        help="bench file that binds the gate checks, once for each file")
    parser.add_argument("--source", required=True, help="rtl, synthesized or routed")
    parser.add_argument("--gates", type=int, required=True, help="gate checks each run must report")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--timeout", type=float, default=600.0)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- the simulator command with the design's files")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    # Read the testbench's files and runs
    try:
        with open(options.design) as handle:
            bench = json.load(handle)["bench"]
        files = list(bench["files"])
        runs = bench["plusargs"]
        runs = list(runs.values()) if isinstance(runs, dict) else list(runs)
    except (OSError, ValueError, KeyError, TypeError) as error:
        say("cannot run: %s: %s" % (options.design, error))
        return 2
    missing = [path for path in files + options.check if not os.path.isfile(path)]
    if not command or not runs or missing:
        say("cannot run: %s" % ("missing " + " ".join(missing) if missing else "no simulator command or no runs"))
        return 2
    os.makedirs(options.folder, exist_ok=True)

    say("%s: %d runs of the testbench with %s, %d gate checks in each"
        % (options.source, len(runs), " and ".join(options.check), options.gates))

    # Run each, as the testbench's rules judge it
    totals = {}
    failed = 0
    started = time.time()
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(options.folder, name + ".log")
        begun = time.time()
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command + files + options.check + plusargs.split() + ["+gate_report"],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            say("cannot run: %s" % error)
            return 2
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        if code is None:
            problem, reports = "timed out after %.0f s" % options.timeout, []
        else:
            problem, reports = judge(lines, code, options.gates)
        for match in reports:
            gate = totals.setdefault(match.group(1), {"instances": set(), "cycles": 0, "enabled": 0, "misses": 0})
            gate["instances"].add(re.sub(r"\.u_gate_check.*", "", match.group(2)))
            gate["cycles"] += int(match.group(4))
            gate["enabled"] += int(match.group(5))
            gate["misses"] += int(match.group(6))
        seconds = time.time() - begun
        if problem:
            failed += 1
            say("MISS %s %s: %s (%s)" % (options.source, name, problem, log))
        else:
            say("%s %s passed in %.1f s" % (options.source, name, seconds))

    # Table of the gates over all runs
    say("%-12s %-24s %9s %10s %10s %7s" % ("source", "gate", "instances", "cycles", "enabled", "misses"))
    for gate, figures in sorted(totals.items()):
        say("%-12s %-24s %9d %10d %10d %7d" % (options.source, gate, len(figures["instances"]),
                                             figures["cycles"], figures["enabled"], figures["misses"]))
    cycles = sum(figures["cycles"] for figures in totals.values())
    misses = sum(figures["misses"] for figures in totals.values())
    if failed or not totals:
        say("FAIL %s: %d of %d runs failed, %d misses in %d cycles judged"
            % (options.source, failed, len(runs), misses, cycles))
        return 1
    say("PASS %s: %d runs, %d misses in %d cycles judged, %.1f s"
        % (options.source, len(runs), misses, cycles, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
