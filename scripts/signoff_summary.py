#!/usr/bin/env python3
"""Sign-off summary"""

import argparse
import json
import os
import re
import sys

NAME = "signoff"
CORNERS = {"slow": "SS", "fast": "FF"}

# Verdict prefix of each own check in its log
PREFIXES = {
    "check-capture": "capture",
    "check-clocks": "clocks",
    "check-utilization": "utilization",
    "check-slvt": "slvt",
    "check-flat-timing": "flat_timing",
    "check-scan": "scan",
    "check-reset-states": "reset_states",
    "check-spares": "spares",
    "check-gates": "gates",
    "layout-sums": "layouts",
}


def check_of(name):
    """Own check of a summary line, such as check-capture for check-capture-fast
    or west-check-capture-fast"""
    name = re.sub(r"^[a-z]+-(?=check-)", "", name)
    if name in PREFIXES:
        return name
    stem = name.rsplit("-", 1)[0]
    return stem if stem in PREFIXES else name


class NoFigure(Exception):
    pass


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def read_step(folder, name):
    """Log text and exit status of a step, or None where it did not run"""
    log = os.path.join(folder, "steps", name + ".log")
    status = os.path.join(folder, "steps", name + ".exit")
    if not os.path.isfile(status):
        return None, None
    with open(status) as handle:
        text = handle.read().strip()
    code = int(text) if text.isdigit() else None
    lines = []
    if os.path.isfile(log):
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
    return lines, code


def step_seconds(folder, name):
    try:
        with open(os.path.join(folder, "steps", name + ".seconds")) as handle:
            return int(handle.read().strip())
    except (OSError, ValueError):
        return None


def signed(value):
    return "%+.1f" % value


def minutes(seconds):
    return "%d min %02d s" % (seconds // 60, seconds % 60) if seconds >= 60 else "%d s" % seconds


def exit_text(code):
    if code == 124 or code == 137:
        return "timed out"
    if code == 127:
        return "command not found"
    return "exit %d" % code


# Figures of each own check, read from the lines that it printed

def capture_figure(lines):
    ranges = {}
    outside = 0
    corner = None
    row = re.compile(r"^capture:\s+(partition|lane \d+)\s+(\d+)\s+\S+\.\.\S+\s+\S+\.\.\S+"
                     r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$")
    for line in lines:
        match = re.match(r"^capture: reading the (\w+) libraries", line)
        if match:
            corner = match.group(1)
        match = row.match(line)
        if match and corner:
            low, high = float(match.group(3)), float(match.group(4))
            old = ranges.get(corner, (low, high))
            ranges[corner] = (min(old[0], low), max(old[1], high))
            outside += int(match.group(5))
    if not ranges:
        raise NoFigure("no budget table")
    parts = ["%s %s to %s ps" % (corner, signed(low), signed(high))
             for corner, (low, high) in sorted(ranges.items(), reverse=True)]
    return ", ".join(parts) + ", %d bits outside" % outside


def clocks_figure(lines):
    corner = None
    skew = None
    insertion = None
    row = re.compile(r"^clocks:\s+(\w+)\s+\d+\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)"
                     r"\s+([\d.]+)\s+([\d.]+)$")
    for line in lines:
        match = re.match(r"^clocks: reading the (\w+) libraries", line)
        if match:
            corner = match.group(1)
        match = row.match(line)
        if not match or not corner:
            continue
        clock = match.group(1)
        latest, spread, skew_limit, insertion_limit = (float(value) for value in match.groups()[1:])
        if skew is None or spread / skew_limit > skew[0]:
            skew = (spread / skew_limit, spread, skew_limit, clock, corner)
        if insertion is None or latest / insertion_limit > insertion[0]:
            insertion = (latest / insertion_limit, latest, insertion_limit, clock, corner)
    if skew is None:
        raise NoFigure("no clock table")
    return "skew %.1f of %.0f ps (%s %s), insertion %.1f of %.0f ps (%s %s)" % (skew[1:] + insertion[1:])


def utilization_figure(lines):
    level = None
    starts = []
    channel = None
    aspect = None
    start = re.compile(r"^utilization:\s{3}start, \w+\s+([\d.]+)%\s+([\d.]+)% \+/- ([\d.]+)\s+yes$")
    width = re.compile(r"^utilization:\s{3}channel \d+\s+([\d.]+) um\s+<= ([\d.]+) um\s+yes$")
    ratio = re.compile(r"^utilization:\s{3}aspect\s+([\d.]+)\s+([\d.]+) to ([\d.]+)\s+yes$")
    for line in lines:
        match = re.match(r"^utilization: floorplan check of (\w+)", line)
        if match:
            level = match.group(1)
            continue
        match = start.match(line)
        if match and level:
            starts.append("%s start %s%% (%s%% +/- %s)" % (level, match.group(1), match.group(2), match.group(3)))
            continue
        match = width.match(line)
        if match:
            value, limit = float(match.group(1)), float(match.group(2))
            if channel is None or value > channel[0]:
                channel = (value, limit)
            continue
        match = ratio.match(line)
        if match:
            aspect = "aspect %s (%s to %s)" % match.groups()
    if not starts:
        raise NoFigure("no utilization table")
    parts = starts
    if aspect:
        parts.append(aspect)
    if channel:
        parts.append("channels up to %.3f of %.0f um" % channel)
    return ", ".join(parts)


def slvt_figure(lines):
    parts = []
    row = re.compile(r"^slvt:\s{3}(.+?)\s+\d+\s+\d+\s+\d+\s+\d+\s+([\d.]+)%\s+(\S+)$")
    for line in lines:
        match = row.match(line)
        if match and match.group(3) != "-":
            parts.append("%s %s%% of %s" % match.groups())
    if not parts:
        raise NoFigure("no SLVT table")
    return ", ".join(parts)


def flat_timing_figure(lines):
    sessions = []
    rows = []
    setup = None
    hold = None
    row = re.compile(r"^flat_timing:\s{3}(.+?)\s+(-?[\d.]+)\s+\S+\s+\d+\s+(-?[\d.]+|-)\s+\S+\s+(\d+|-)$")
    for line in lines:
        match = row.match(line)
        if match:
            rows.append(match.groups())
            continue
        match = re.match(r"^flat_timing: report in .*flat_timing_(\w+)_(slow|fast)\.rpt", line)
        if not match:
            continue
        session = "%s %s" % (match.group(1).replace("_", " "), CORNERS[match.group(2)])
        sessions.append(session)
        for group, setup_slack, hold_slack, _ in rows:
            if setup is None or float(setup_slack) < setup[0]:
                setup = (float(setup_slack), session, group)
            if hold_slack != "-" and (hold is None or float(hold_slack) < hold[0]):
                hold = (float(hold_slack), session, group)
        rows = []
    if setup is None or hold is None:
        raise NoFigure("no slack table")
    return "setup %s ps (%s %s), hold %s ps (%s %s), %d sessions" % (
        signed(setup[0]), setup[1], setup[2], signed(hold[0]), hold[1], hold[2], len(sessions))


def scan_figure(lines):
    level = None
    chains = {}
    mismatches = 0
    row = re.compile(r"^scan:\s+(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+([01])\s+(\d+)\s+(\d+)\s+\S+$")
    for line in lines:
        match = re.match(r"^scan: shifting every chain of (\w+)", line)
        if match:
            level = match.group(1)
        match = row.match(line)
        if match and level:
            chains[level] = chains.get(level, 0) + 1
            mismatches += int(match.group(7))
    if not chains:
        raise NoFigure("no shift table")
    parts = ["%s %d chains" % item for item in chains.items()]
    return "%s shifted, %d mismatches" % (", ".join(parts), mismatches)


def reset_states_figure(lines):
    sources = []
    samples = 0
    unknown = 0
    row = re.compile(r"^reset_states: (reset|after)\s+(\w+)\s+(\d+)\s+(\d+)\s+\S+$")
    for line in lines:
        match = re.match(r"^reset_states: (\w+) \w+, every reset asserted", line)
        if match:
            sources.append(match.group(1))
        match = row.match(line)
        if match:
            samples += int(match.group(3))
            unknown += int(match.group(4))
    if samples == 0:
        raise NoFigure("no output table")
    return "%s: %d unknown in %d samples" % (" and ".join(sources), unknown, samples)


def spares_figure(lines):
    parts = []
    row = re.compile(r"^spares: (?:PASS|MISS) (\w+): .*?(\d+) clusters, (\d+) complete, \d+ spare cells, "
                     r"[\d.]+ um2 \(([\d.]+)% of the standard cells\), largest distance "
                     r"([\d.]+ um|no complete cluster(?: with a spare flop on \w+)?)"
                     r".*, D (\S+) um$")
    for line in lines:
        match = row.match(line)
        if match:
            level, clusters, complete, share, largest, limit = match.groups()
            if complete == "0":
                parts.append("%s %s clusters, none complete" % (level, clusters))
            else:
                parts.append("%s %s of %s clusters complete, area %s%%, largest distance %s of %s um"
                             % (level, complete, clusters, share, largest.replace(" um", ""), limit))
    if not parts:
        raise NoFigure("no spare figures")
    return ", ".join(parts)


def gates_figure(lines):
    sources = []
    misses = 0
    cycles = 0
    for line in lines:
        match = re.match(r"^gates: (PASS|FAIL) (\w+): .*?(\d+) misses in (\d+) cycles judged", line)
        if match:
            sources.append(match.group(2))
            misses += int(match.group(3))
            cycles += int(match.group(4))
    if not sources:
        raise NoFigure("no gate verdict")
    return "%s: %d misses in %d cycles judged" % (", ".join(sources), misses, cycles)


def layouts_figure(lines):
    levels = 0
    matched = 0
    for line in lines:
        if re.match(r"^layouts: (MISMATCH|MISSING) \w+", line):
            levels += 1
        elif re.match(r"^layouts: \w+ [0-9a-f]{16} matches", line):
            levels += 1
            matched += 1
    if levels == 0:
        raise NoFigure("no level compared")
    return "%d of %d routed DEFs as signed off" % (matched, levels)


FIGURES = {
    "check-capture": capture_figure,
    "check-clocks": clocks_figure,
    "check-utilization": utilization_figure,
    "check-slvt": slvt_figure,
    "check-flat-timing": flat_timing_figure,
    "check-scan": scan_figure,
    "check-reset-states": reset_states_figure,
    "check-spares": spares_figure,
    "check-gates": gates_figure,
    "layout-sums": layouts_figure,
}


def judge_check(name, lines, code):
    """PASS or FAIL and the key figure of an own check"""
    check = check_of(name)
    prefix = PREFIXES.get(check)
    problems = []
    faults = []
    if prefix:
        verdicts = [line for line in lines if re.match(r"^%s: (PASS|FAIL|MISS \w+:|cannot run)" % prefix, line)]
        faults = [line for line in lines if re.match(r"^\w+: cannot run: ", line)]
        faults += [line.split(": ", 1)[1] for line in lines if re.match(r"^%s: MIS(S|MATCH)" % prefix, line)]
        for number, line in enumerate(lines):
            if re.match(r"^%s: stopped with" % prefix, line):
                following = lines[number + 1].split(": ", 1)[-1].strip() if number + 1 < len(lines) else ""
                faults.append("%s: %s" % (line.split(": ", 1)[1].split(",")[0], following))
        if faults:
            problems.append(re.sub(r"\s+", " ", faults[0]))
        if not verdicts:
            problems.append("no verdict in the log")
    if code != 0 and not faults:
        problems.append(exit_text(code))
    figure = ""
    if check in FIGURES:
        try:
            figure = FIGURES[check](lines)
        except NoFigure as error:
            problems.append(str(error))
    else:
        printed = [line for line in lines if line.strip()]
        figure = printed[-1].strip() if printed else ""
        if not printed:
            problems.append("nothing printed")
    text = "; ".join(problems + ([figure] if figure else []))
    return ("FAIL" if problems else "PASS"), text


def judge_level(folder, name, lines, code):
    """PASS or FAIL and the key figures of a sign-off run"""
    path = os.path.join(folder, name, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
        figures = report.get("figures", {})
    except (OSError, ValueError, KeyError, TypeError) as error:
        reason = "no readable report.json (%s)" % (error.strerror if isinstance(error, OSError) else error)
        return "FAIL", "%s, %s" % (reason, exit_text(code))
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    parts = ["SIGNOFF %s, %d passed" % (verdict, passed)]
    for state, words in (("fail", "failed"), ("error", "could not run"), ("open", "open")):
        names = []
        for check, result in sorted(checks.items()):
            if result.get("status") != state:
                continue
            items = [item.get("name", "") for item in result.get("items", []) if item.get("status") != "pass"]
            names.append("%s:%s" % (check, items[0]) + (" and %d more" % (len(items) - 1) if len(items) > 1 else "")
                         if items else check)
        if names:
            parts.append("%s %s" % (words, ", ".join(names)))
    if report.get("not_run"):
        parts.append("%d not run" % len(report["not_run"]))
    for figure, label in (("setup_slack_ns", "setup"), ("hold_slack_ns", "hold")):
        if figure in figures:
            parts.append("%s %s ps" % (label, signed(1000.0 * figures[figure])))
    if code != 0 and verdict == "PASS":
        parts.append(exit_text(code))
    status = "PASS" if verdict == "PASS" and code == 0 else "FAIL"
    return status, ", ".join(parts)


def judge_build(lines, code):
    stages = sum(1 for line in lines if re.match(r"^run_stage: \S+ done in", line))
    if code != 0:
        failed = [line for line in lines if re.match(r"^run_stage: \S+ failed", line)]
        return "FAIL", failed[0] if failed else exit_text(code)
    return "PASS", "%d stages run" % stages if stages else "every level up to date"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--layouts", nargs="*", default=[])
    parser.add_argument("--levels", nargs="*", default=[])
    parser.add_argument("--checks", nargs="*", default=[])
    parser.add_argument("--seconds", type=int)
    options = parser.parse_args()

    results = []
    lines, code = read_step(options.folder, "build")
    if code is None:
        results.append(("build", "FAIL", "did not run"))
    else:
        results.append(("build",) + judge_build(lines, code))
    built = results[0][1] == "PASS"

    for name in options.layouts + options.levels + options.checks:
        lines, code = read_step(options.folder, name)
        if code is None:
            results.append((name, "FAIL", "not run" + ("" if built else ", the build failed")))
        elif name in options.levels:
            results.append((name,) + judge_level(options.folder, name, lines, code))
        else:
            results.append((name,) + judge_check(name, lines, code))

    say("summary of %s" % options.folder)
    width = max(len(name) for name, _, _ in results)
    for name, status, text in results:
        seconds = step_seconds(options.folder, name)
        if seconds is not None and (name == "build" or name in options.levels):
            text += ", %s" % minutes(seconds)
        say("  %-*s  %-4s  %s" % (width, name, status, text))
    if options.seconds is not None:
        say("finished in %s" % minutes(options.seconds))
    failed = sum(1 for _, status, _ in results if status != "PASS")
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
