#!/usr/bin/env python3
"""SLVT share of the cells at each level"""

import argparse
import os
import re
import sys

import netlist

NAME = "slvt"
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeregfile_\w+$")


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def give_up(text):
    say("cannot run: " + text)
    sys.exit(2)


def count_cells(module, blocks):
    """Cells by threshold voltage, and instances of each hardened block"""
    counts = {"R": 0, "L": 0, "SL": 0}
    instances = {}
    for instance in module.instances:
        if instance.cell in blocks:
            instances[instance.cell] = instances.get(instance.cell, 0) + 1
            continue
        if MACRO.match(instance.cell) or PHYSICAL.match(instance.cell):
            continue
        match = CELL.match(instance.cell)
        if not match:
            give_up("%s holds %s of unknown cell %s" % (module.name, instance.name, instance.cell))
        counts[match.group(1)] += 1
    return counts, instances


def module_of(path, name):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        give_up("missing or empty netlist %s" % path)
    say("reading %s" % path)
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        give_up(str(error))
    if name not in modules:
        give_up("%s defines no module %s" % (path, name))
    return modules[name]


def share(counts):
    total = sum(counts.values())
    return total, (100.0 * counts["SL"] / total if total else 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--lane", default="jrx_lane", help="module of the partition")
    parser.add_argument("--top", default="jrx_top", help="module of the top")
    options = parser.parse_args()
    LANE, TOP = options.lane, options.top

    lane_counts, _ = count_cells(module_of(options.lane_netlist, LANE), set())
    top_counts, blocks = count_cells(module_of(options.top_netlist, TOP), {LANE})
    copies = blocks.get(LANE, 0)
    if copies == 0:
        give_up("the top's netlist holds no instance of %s" % LANE)
    flat_counts = {vt: top_counts[vt] + copies * lane_counts[vt] for vt in lane_counts}

    rows = [("Figure", "Cells", "RVT", "LVT", "SLVT", "SLVT share", "Limit")]
    figures = [
        (LANE, "partition", lane_counts, True),
        (TOP, "top, own cells", top_counts, False),
        (TOP, "top with %d partitions" % copies, flat_counts, True),
    ]
    verdicts = {LANE: [], TOP: []}
    misses = {LANE: 0, TOP: 0}
    for level, label, counts, judged in figures:
        total, percent = share(counts)
        if total == 0:
            give_up("%s has no standard cells" % label)
        rows.append((label, str(total), str(counts["R"]), str(counts["L"]), str(counts["SL"]),
                     "%.1f%%" % percent, ("%.0f%%" % options.limit) if judged else "-"))
        if judged:
            ok = percent <= options.limit
            verdicts[level].append("%s  %s: SLVT %.1f%% of %d cells, at most %.0f%%"
                                   % ("ok  " if ok else "MISS", label, percent, total, options.limit))
            misses[level] += 0 if ok else 1

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                       for column, cell in enumerate(row)).rstrip() for row in rows]
    for line in table:
        say("  " + line)

    # One report per level; the top's counts each partition instance
    for level, source in ((LANE, options.lane_netlist), (TOP, options.top_netlist)):
        verdict = "PASS" if misses[level] == 0 else "FAIL, %d missed" % misses[level]
        text = ["SLVT share of %s" % level, "Netlists %s and %s" % (options.lane_netlist, options.top_netlist),
                "Standard cells without taps, fill and decaps; the top counts its partition once per instance.",
                ""] + table + [""] + verdicts[level] + ["", "%s: %s" % (NAME, verdict)]
        folder = os.path.join(options.build, level, "reports")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "slvt.rpt"), "w") as handle:
            handle.write("\n".join(text) + "\n")
        for line in verdicts[level]:
            if line.startswith("MISS"):
                say(line)
        say("%s: report in %s/reports/slvt.rpt, %s" % (level, level, verdict))

    failed = sum(misses.values())
    say("PASS" if failed == 0 else "FAIL, %d missed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
