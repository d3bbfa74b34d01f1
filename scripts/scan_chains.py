#!/usr/bin/env python3
"""Scan chains traced through a netlist, for the shift simulation"""

import argparse
import os
import re
import sys

import netlist

NAME = "scan"
LANE = "jrx_lane"
TOP = "jrx_top"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SEARCH_DEPTH = 16

# Clock domain of each chain, as the interface assigns the scan ports
CHAINS = {
    "lane": {chain: "lane_clk" for chain in range(4)},
    "top": dict([(0, "core_clk"), (1, "core_clk"), (2, "core_clk"), (3, "cfg_clk")]
              + [(4 * lane + 4 + chain, "lane_clk%d" % lane) for lane in range(4) for chain in range(4)]),
}


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def give_up(text):
    say("cannot run: " + text)
    sys.exit(2)


class Design:
    """Leaf cells of a level with the partitions flattened into it"""

    def __init__(self):
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def add_module(self, module, modules, prefix, outside):
        """Add a module's cells under prefix; outside maps its port bits to nets"""
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in outside:
                return outside[bit]
            return prefix + bit

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for instance in module.instances:
            name = prefix + instance.name
            if instance.cell in modules:
                inner = modules[instance.cell]
                ports = {}
                for pin, bits in instance.connections.items():
                    inner_bits = inner.bits(pin)
                    if len(inner_bits) != len(bits):
                        give_up("%s pin %s has %d bits, connected to %d" % (name, pin, len(inner_bits), len(bits)))
                    for inner_bit, bit in zip(inner_bits, bits):
                        ports[inner_bit] = net(bit)
                self.add_module(inner, modules, name + "/", ports)
                continue
            pins = {}
            for pin, bits in instance.connections.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net(bit)
            self.cells[name] = instance.cell
            self.pins[name] = pins

    def index(self):
        """Drivers and loads of every net"""
        self.drivers = {}
        self.loads = {}
        for port in self.inputs:
            self.drivers[self.find(port)] = ("port", port)
        for port in self.outputs:
            self.loads.setdefault(self.find(port), []).append(("port", port))
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                key = self.find(net)
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[key] = (name, pin)
                else:
                    self.loads.setdefault(key, []).append((name, pin))

    def net(self, name, pin):
        return self.find(self.pins[name][pin])

    def stops(self, net):
        """Scan inputs and scan outputs reached from a net through buffers
        and inverters, with the inverters counted"""
        found = []
        front = [(self.find(net), 0)]
        seen = set()
        for _ in range(SEARCH_DEPTH):
            further = []
            for key, inversions in front:
                if key in seen:
                    continue
                seen.add(key)
                for name, pin in self.loads.get(key, []):
                    if name == "port":
                        if pin.startswith("scan_out["):
                            found.append(("port", pin, inversions))
                        continue
                    cell = self.cells[name]
                    if pin == "SI" and SCAN_FLOP.match(cell):
                        found.append(("flop", name, inversions))
                    elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in self.pins[name]:
                        further.append((self.net(name, "Y"), inversions + (1 if INVERTER.match(cell) else 0)))
            front = further
        return found

    def clock_of(self, name):
        """Clock port behind a flop's clock pin, and whether the way inverts"""
        key = self.net(name, "CLK")
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(key)
            if driver is None:
                return None, 0
            cell_name, pin = driver
            if cell_name == "port":
                return pin, inversions % 2
            cell = self.cells[cell_name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                key = self.net(cell_name, "A")
            elif CLOCK_GATE.match(cell):
                key = self.net(cell_name, "CLK")
            else:
                return "%s (%s)" % (cell_name, cell), 0
        return None, 0


def read_level(level, lane_path, top_path):
    modules = {}
    for path in [lane_path] + ([top_path] if level == TOP else []):
        if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
            give_up("missing or empty netlist %s" % path)
        say("reading %s" % path)
        try:
            modules.update(netlist.read(path))
        except netlist.NetlistError as error:
            give_up(str(error))
    for needed in {LANE, level}:
        if needed not in modules:
            give_up("no module %s in the netlists" % needed)
    design = Design()
    top = modules[level]
    for port in top.ports:
        for bit in top.bits(port):
            design.find(bit)
            if top.directions.get(port) == "input":
                design.inputs.add(bit)
            elif top.directions.get(port) == "output":
                design.outputs.add(bit)
    design.add_module(top, {LANE: modules[LANE]} if level == TOP else {}, "", {})
    design.index()
    return design


def trace(design, chain):
    """Flops of a chain from its scan input, the inversions on the way and
    where it ends"""
    flops = []
    inversions = 0
    net = "scan_in[%d]" % chain
    visited = set()
    while True:
        stops = design.stops(net)
        if len(stops) != 1:
            where = ", ".join("%s %s" % (kind, target) for kind, target, _ in stops) or "nothing"
            return flops, inversions, "branches to %s" % where if stops else "ends at nothing"
        kind, target, found = stops[0]
        inversions += found
        if kind == "port":
            return flops, inversions, target
        if target in visited:
            return flops, inversions, "loops back to %s" % target
        visited.add(target)
        flops.append(target)
        inversions += 1
        net = design.net(target, "QN")


def latency(design, flops):
    """Cycles from a bit driven after a rising edge to the sample before a
    rising edge that shows it, every clock in phase; a falling-edge stage
    takes half a cycle"""
    half = 0
    for name in flops:
        edge = SCAN_FLOP.match(design.cells[name]).group(1)
        _, inverted = design.clock_of(name)
        falling = (edge == "L") != bool(inverted)
        half += 1
        if (half % 2 == 1) != falling:
            half += 1
    return half // 2


def main():
    global LANE, TOP
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the partition or of the top")
    parser.add_argument("--lane", default=LANE, help="module of the partition")
    parser.add_argument("--top", default=TOP, help="module of the top")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    LANE, TOP = options.lane, options.top
    if options.level not in (LANE, TOP):
        parser.error("--level must be %s or %s" % (LANE, TOP))

    design = read_level(options.level, options.lane_netlist, options.top_netlist)
    expected = CHAINS["lane" if options.level == LANE else "top"]
    rows = [("Chain", "Clock", "Flops", "Inversions", "Latency", "Ends at")]
    table = []
    lines = []
    misses = 0
    chained = set()
    for chain, clock in sorted(expected.items()):
        say("tracing chain %d from scan_in[%d]" % (chain, chain))
        flops, inversions, end = trace(design, chain)
        chained.update(flops)
        foreign = [name for name in flops if design.clock_of(name)[0] != clock]
        cycles = latency(design, flops)
        rows.append((str(chain), clock, str(len(flops)), str(inversions), str(cycles), end))
        table.append("%d %d %d %d %s" % (chain, cycles, inversions % 2, len(flops), clock))
        ok = end == "scan_out[%d]" % chain and len(flops) > 0 and not foreign
        detail = "chain %d: %d flops on %s, %d inversions, ends at %s" % (chain, len(flops), clock, inversions, end)
        if foreign:
            first = foreign[0]
            detail += ", %d flops on other clocks (%s on %s)" % (len(foreign), first, design.clock_of(first)[0])
        lines.append(("ok    " if ok else "MISS  ") + detail)
        misses += 0 if ok else 1

    loose = sorted(name for name, cell in design.cells.items() if SCAN_FLOP.match(cell) and name not in chained)
    lines.append(("ok    " if not loose else "MISS  ") + "%d scan flops on no chain%s"
                 % (len(loose), " (%s)" % loose[0] if loose else ""))
    misses += 1 if loose else 0

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    shown = ["  ".join(cell.ljust(widths[column]) if column in (0, 1, 5) else cell.rjust(widths[column])
                       for column, cell in enumerate(row)).rstrip() for row in rows]
    for line in shown:
        say("  " + line)
    for line in lines:
        if line.startswith("MISS"):
            say(line)

    os.makedirs(os.path.dirname(os.path.abspath(options.table)), exist_ok=True)
    with open(options.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    verdict = "PASS" if misses == 0 else "FAIL, %d missed" % misses
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(["Scan chains of %s, traced through the netlist" % options.level,
                                "Netlists %s%s" % (options.lane_netlist,
                                                   " and " + options.top_netlist if options.level == TOP else ""),
                                "Each scan flop drives its successor from QN, so every flop counts as an inversion.",
                                "Latency is in shift cycles with every clock in phase.", ""]
                               + shown + [""] + lines + ["", "%s: %s" % (NAME, verdict)]) + "\n")
    say("chain table in %s" % options.table)
    say("report in %s" % options.report)
    say(verdict)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
