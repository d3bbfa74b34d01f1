#!/usr/bin/env python3
"""Capture budget page"""

import argparse
import csv
import os
import re
import subprocess
import sys

NAME = "capture_doc"
LIMIT_PS = 150.0
COLUMNS = ["level", "corner", "lane", "bit", "port", "flop", "data_early_ps", "data_late_ps",
           "clock_ps", "budget_early_ps", "budget_late_ps"]
NUMBERS = COLUMNS[6:]
FILE_NAME = re.compile(r"^(jrx_(?:lane|top)(?:_deep)?)(?:_west)?_(SS|FF)\.csv$")
VARIANTS = {"base": "", "west": "the west-entry derivative", "deep": "the deep-buffer derivative"}

# Each budget is rounded to 0.1 ps from figures that were rounded too
ROUNDING_PS = 0.2


class TableError(Exception):
    pass


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def is_top(level):
    return level.startswith("jrx_top")


def read_table(path):
    """Rows of one per-bit table, each checked against its file name and itself"""
    match = FILE_NAME.match(os.path.basename(path))
    if not match:
        raise TableError("%s: the name is not LEVEL_CORNER.csv" % path)
    level, corner = match.groups()
    if not os.path.isfile(path):
        raise TableError("%s: no such file" % path)
    say("reading %s" % path)
    with open(path, newline="") as handle:
        lines = [(number, line) for number, line in enumerate(handle, start=1) if not line.startswith("#")]
    if not lines:
        raise TableError("%s: empty" % path)
    records = zip((number for number, _ in lines), csv.reader(line for _, line in lines))
    _, header = next(records)
    if header != COLUMNS:
        raise TableError("%s: the header is %s, not %s" % (path, ",".join(header), ",".join(COLUMNS)))

    rows = []
    seen = set()
    for number, fields in records:
        where = "%s line %d" % (path, number)
        if len(fields) != len(COLUMNS):
            raise TableError("%s holds %d fields, not %d" % (where, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, fields))
        if row["level"] != level or row["corner"] != corner:
            raise TableError("%s is of %s %s, not %s %s" % (where, row["level"], row["corner"], level, corner))
        if not row["bit"].isdigit() or not (row["lane"].isdigit() or (row["lane"] == "" and not is_top(level))):
            raise TableError("%s has lane '%s' and bit '%s'" % (where, row["lane"], row["bit"]))
        if row["port"] != "lane_data%s[%s]" % (row["lane"], row["bit"]):
            raise TableError("%s names port %s for lane '%s' bit %s" % (where, row["port"], row["lane"], row["bit"]))
        try:
            for column in NUMBERS:
                row[column] = float(row[column])
        except ValueError:
            raise TableError("%s has %s '%s', not a number" % (where, column, row[column])) from None
        if abs(row["data_early_ps"] - row["clock_ps"] - row["budget_early_ps"]) > ROUNDING_PS \
                or abs(row["data_late_ps"] - row["clock_ps"] - row["budget_late_ps"]) > ROUNDING_PS:
            raise TableError("%s: its budgets are not the data delays less the clock delay" % where)
        key = (row["lane"], int(row["bit"]))
        if key in seen:
            raise TableError("%s repeats lane '%s' bit %s" % (where, row["lane"], row["bit"]))
        seen.add(key)
        row["bit"] = int(row["bit"])
        rows.append(row)
    if not rows:
        raise TableError("%s: a header and no bits" % path)

    # Every lane must hold the same bits, from 0 up without a gap
    lanes = {}
    for row in rows:
        lanes.setdefault(row["lane"], []).append(row["bit"])
    expected = list(range(max(len(bits) for bits in lanes.values())))
    for lane, bits in lanes.items():
        if sorted(bits) != expected:
            raise TableError("%s: lane '%s' holds %d bits, not bits 0 to %d" % (path, lane, len(bits), expected[-1]))
    if is_top(level) and sorted(lanes) != ["0", "1", "2", "3"]:
        raise TableError("%s holds lanes %s, not 0 to 3" % (path, ", ".join(sorted(lanes))))
    return level, corner, rows


def worst(rows, column, pick):
    """The worst value of a column and the bits that set it"""
    value = pick(row[column] for row in rows)
    ports = [row["port"] for row in rows if row[column] == value]
    text = "``%s``" % ports[0]
    if len(ports) > 1:
        text += " and %d more" % (len(ports) - 1)
    return value, text


def summary_rows(tables):
    rows = []
    for level, corner, table in tables:
        lanes = sorted({row["lane"] for row in table})
        for lane in lanes:
            bits = [row for row in table if row["lane"] == lane]
            early, early_bit = worst(bits, "budget_early_ps", min)
            late, late_bit = worst(bits, "budget_late_ps", max)
            inside = sum(1 for row in bits
                         if row["budget_early_ps"] >= -LIMIT_PS and row["budget_late_ps"] <= LIMIT_PS)
            rows.append([level, lane, corner, "%+.1f" % early, early_bit, "%+.1f" % late, late_bit,
                         inside, len(bits)])

    # Sort the top's lanes first, each at SS then FF
    rows.sort(key=lambda row: (not is_top(row[0]), row[1], row[2] != "SS"))
    return rows


def verdict(rows):
    outside = {}
    for row in rows:
        outside[row[2]] = outside.get(row[2], 0) + row[8] - row[7]
    if not any(outside.values()):
        return "Every bit lies inside at both corners."
    return "%s lie outside." % " and ".join("%d bits at %s" % (count, corner) for corner, count in outside.items())


def grid_table(header, rows):
    """A simple reStructuredText table"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def check_commit(commit):
    """Fail on a commit that the repository does not know, where git can tell"""
    try:
        result = subprocess.run(["git", "cat-file", "-e", commit + "^{commit}"],
                                capture_output=True, check=False)
    except OSError:
        say("git is not available, commit %s not checked" % commit)
        return
    if result.returncode != 0:
        raise TableError("commit %s is not in this repository" % commit)


def page(tables, paths, run, commit, variant):
    header = ["Lane", "Corner", "Worst early ps", "Bit", "Worst late ps", "Bit", "Inside +/-150 ps"]
    rows = summary_rows(tables)
    shown = [["partition alone" if row[1] == "" else row[1]] + row[2:7] + ["%d of %d" % (row[7], row[8])]
             for row in rows]
    files = [["``%s``" % path, "%s at %s" % ("the partition alone" if not is_top(level) else "the top, lanes 0 to 3",
                                              corner)]
             for path, (level, corner, _) in zip(paths, tables)]
    command = "make %scapture-doc CAPTURE_RUN=%s CAPTURE_COMMIT=%s" % (
        "" if variant == "base" else "VARIANT=%s " % variant, run, commit)
    title = "Capture budget" if variant == "base" else "Capture budget of %s" % VARIANTS[variant]
    design = "Indialite-JRX" if variant == "base" else "%s of Indialite-JRX" % VARIANTS[variant]
    return """{title}
{rule}

.. Generated by scripts/capture_doc.py ({command}). Do not edit.

Each lane of {design} captures its data bits in the partition, on the
forwarded lane clock. The budget of a bit is its data delay from the pin to
the capture flop's D less the clock delay from the lane clock's pin to that
flop's CK, taken early and late at SS and at FF. The limit and how it is
measured are given in the Indialite-JRX specification, Lane capture, and in
Indialite-JRX own checks, Capture budget.

This page is generated by ``scripts/capture_doc.py`` from the per-bit tables
of run {run}, which were made from the layouts of commit ``{commit}``. Edits
by hand are lost when you regenerate it:

.. code-block:: sh

   {command}

Worst bits
----------

Lanes 0 to 3 are measured at the top, from its pins through the port buffers
and the partition, and the partition alone from its own pins. The worst early
budget is the lowest of a lane and the worst late budget the highest. Where
several bits share the worst value, the first is named. A bit is inside when
both of its budgets lie within +/-150 ps. {verdict}

{summary}

Per-bit tables
--------------

Every bit, with its capture flop, its data and clock delays and both budgets,
is listed in the tables below. ``make capture-tables`` writes them from the
reports of the capture check.

{files}
""".format(command=command, run=run, commit=commit, title=title, rule="=" * len(title), design=design,
           verdict=verdict(rows), summary=grid_table(header, shown),
           files=grid_table(["Table", "Contents"], files))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the run that made the tables, such as 005")
    parser.add_argument("--commit", required=True, help="the commit of the layouts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", default="base", choices=sorted(VARIANTS))
    parser.add_argument("tables", nargs="+")
    options = parser.parse_args()

    try:
        if not re.match(r"^\d{3}$", options.run):
            raise TableError("CAPTURE_RUN '%s' is not a run number such as 005" % options.run)
        if not re.match(r"^[0-9a-f]{7,40}$", options.commit):
            raise TableError("CAPTURE_COMMIT '%s' is not a commit hash" % options.commit)
        check_commit(options.commit)
        tables = [read_table(path) for path in options.tables]
    except TableError as error:
        say("cannot run: %s" % error)
        return 2

    text = page(tables, options.tables, options.run, options.commit, options.variant)
    temporary = options.out + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, options.out)
    say("wrote %s from %d tables" % (options.out, len(tables)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
