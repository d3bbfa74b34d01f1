#!/usr/bin/env python3
"""Power by unit"""

import argparse
import csv
import json
import os
import re
import sys

# Units of each level, by the first part of the instance name
UNITS = {
    "jrx_lane": [
        ("capture", r"u_capture/"),
        ("block alignment", r"u_block_align/"),
        ("decode", r"u_sh_decode/"),
        ("CRC-12", r"u_crc12_check/"),
        ("syndrome", r"u_fec_syndrome/"),
        ("burst locator", r"u_burst_locator/"),
        ("skew reserve", r"u_skew_reserve/"),
        ("buffer write", r"u_ebuf_write/"),
        ("records", r"u_corr_record/"),
        ("configuration", r"u_config/"),
    ],
    "jrx_top": [
        ("SRAM 0", r"u_ebuf0/"),
        ("SRAM 1", r"u_ebuf1/"),
        ("SRAM 2", r"u_ebuf2/"),
        ("SRAM 3", r"u_ebuf3/"),
        ("read side and gearbox 0", r"u_read0/"),
        ("read side and gearbox 1", r"u_read1/"),
        ("read side and gearbox 2", r"u_read2/"),
        ("read side and gearbox 3", r"u_read3/"),
        ("de-mapper", r"u_demapper/"),
        ("register file", r"u_regs/"),
        ("SYSREF capture", r"u_sysref/"),
        ("link control", r"u_control/"),
        ("synchronizers and lane monitors", r"u_monitor\d/|u_core_reset/|u_cfg_reset/"),
    ],
}

# Cells that the flow adds outside the units
CLOCK_TREE = r"clkbuf_|.*_balance|lane_clk\d+_write|u_ebuf\d_u_ram_rclk|lane_port_buffer_lane_clk"
REPAIR = r"rebuffer|load_slew|max_length|hold\d|wire\d|remap|split|lane_port_buffer_|.*_port\d*$"


def fail(message):
    print("power-units: cannot run: %s" % message)
    sys.exit(1)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail("no report %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_energy_nj", "workload_ns"):
        if key not in figures:
            fail("%s has no figure %s" % (path, key))
    return report


def delivered_cycles(folder):
    path = os.path.join(folder, "activity", "run.log")
    if not os.path.exists(path):
        fail("no workload log %s" % path)
    with open(path) as handle:
        for line in handle:
            found = re.search(r"workload: (\d+) failures, \d+ releases, (\d+) valid cycles", line)
            if found:
                if int(found.group(1)) != 0:
                    fail("the workload in %s reports failures" % path)
                return int(found.group(2))
    fail("no count of valid cycles in %s" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level, jrx_lane or jrx_top or a derivative's")
    parser.add_argument("--out", required=True, help="sign-off output folder of the level")
    parser.add_argument("--lane-out", help="sign-off output folder of the partition, for the top")
    parser.add_argument("--sram-mw", type=float, default=2.0, help="power assumed for each SRAM")
    parser.add_argument("--bits", type=int, default=96, help="bits delivered in each valid cycle")
    options = parser.parse_args()

    # Read the run and its instances
    report = read_report(options.out)
    figures = report["figures"]
    instances = os.path.join(options.out, "power", "instances.tsv")
    if not os.path.exists(instances):
        fail("no %s" % instances)
    with open(instances) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail("%s has no total_w column" % instances)

    # Sum each instance into its unit
    role = "jrx_top" if options.level.startswith("jrx_top") else "jrx_lane"
    units = UNITS[role]
    sums = {name: [0, 0.0, 0.0] for name, _ in units}
    for extra in ("clock tree", "repair and port buffers", "other"):
        sums[extra] = [0, 0.0, 0.0]
    for row in rows:
        name = row["instance"]
        power = float(row["total_w"]) * 1e3
        if row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if row["cell"].startswith("jrx_lane"):
            continue
        unit = next((label for label, pattern in units if re.match(pattern, name)), None)
        if unit is None:
            if re.match(CLOCK_TREE, name):
                unit = "clock tree"
            elif re.match(REPAIR, name):
                unit = "repair and port buffers"
            else:
                unit = "other"
        sums[unit][0] += 1
        sums[unit][1] += power
        if row["cell"].startswith(("SDF", "DFF", "ICG")):
            sums[unit][2] += power

    # Add the partitions and the assumed SRAM power at the top
    added = []
    if role == "jrx_top":
        if not options.lane_out:
            fail("the top needs --lane-out")
        lane = read_report(options.lane_out)
        lane_mw = lane["figures"]["power_mw"]
        for copy in range(4):
            added.append(("partition %d" % copy, lane_mw))
        sram_count = sum(1 for row in rows if row["cell"].startswith("fakeregfile"))
        if sram_count != 4:
            fail("%d SRAMs in %s, expected 4" % (sram_count, instances))
        added.append(("SRAMs, assumed %.1f mW each" % options.sram_mw, 4 * options.sram_mw))

    # Print the table, largest first
    total = figures["power_mw"]
    counted = sum(value[1] for value in sums.values()) + sum(value for _, value in added)
    print("power-units: %s, run %s, %.3f mW (instances and additions %.3f mW)"
          % (options.level, options.out, total, counted))
    print("%-36s %6s %10s %10s %7s" % ("unit", "cells", "mW", "flops mW", "share"))
    table = [(name, value[0], value[1], value[2]) for name, value in sums.items()]
    table += [(name, None, value, None) for name, value in added]
    for name, cells, power, flops in sorted(table, key=lambda item: -item[2]):
        print("%-36s %6s %10.4f %10s %6.1f%%" % (name, "" if cells is None else cells, power,
                                                  "" if flops is None else "%.4f" % flops, 100.0 * power / total))
    if abs(counted - total) > 0.01 * total:
        fail("the units add up to %.3f mW, not the run's %.3f mW" % (counted, total))

    # Energy for each bit delivered
    cycles = delivered_cycles(options.out)
    bits = cycles * options.bits
    print("power-units: energy %.2f nJ over %.1f ns, %d valid cycles, %d bits, %.4f pJ/bit"
          % (figures["workload_energy_nj"], figures["workload_ns"], cycles, bits,
             figures["workload_energy_nj"] * 1e3 / bits))


if __name__ == "__main__":
    main()
