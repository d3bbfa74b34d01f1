#!/usr/bin/env python3
"""Spare cells of a level"""

import argparse
import os
import re
import sys

NAME = "spares"

# Spare kinds: master, count in a complete cluster, and the inputs that
# must be tied to one level. Other inputs may take either tie net. The
# scan flops' SE, SI and QN are on the scan chains instead.
KINDS = {
    "sdfh": ("SDFHx1_ASAP7_75t_R", 2, {"D": "low"}),
    "dffr": ("DFFASRHQNx1_ASAP7_75t_R", 1, {"D": "low", "RESETN": "high", "SETN": "high"}),
    "inv": ("INVx2_ASAP7_75t_R", 2, {}),
    "buf": ("BUFx4_ASAP7_75t_R", 2, {}),
    "nand": ("NAND2x1_ASAP7_75t_R", 2, {}),
    "nor": ("NOR2x1_ASAP7_75t_R", 2, {}),
    "aoi": ("AOI22x1_ASAP7_75t_R", 1, {}),
    "oai": ("OAI22x1_ASAP7_75t_R", 1, {}),
    "xor": ("XOR2x1_ASAP7_75t_R", 1, {}),
    "xnor": ("XNOR2x1_ASAP7_75t_R", 1, {}),
    "ao": ("AO22x1_ASAP7_75t_R", 1, {}),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1, {}),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1, {}),
}
TIES = {"tiehi": "high", "tielo": "low"}
CHAINED = "sdfh"

SPARE = re.compile(r"^spare(\d\d)_([a-z]+)(\d)$")
SPARE_LIKE = re.compile(r"^spare(?!.*\\/)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}

# Keywords after a plus sign that the check knows and skips
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "GENERATE",
                  "PROPERTY", "MASKSHIFT"}
NET_KEYS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP",
            "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "ROUTED",
            "FIXED", "COVER", "NOSHIELD", "SHAPE", "MASK", "RECT", "VIRTUAL", "STYLE", "TAPER",
            "TAPERRULE"}

# DEF sections with a body, which the check passes over
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                    "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class CannotRun(Exception):
    pass


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def readable(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun("missing or empty %s %s" % (what, path))


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self):
        return {pin: info for pin, info in self.pins.items() if info[1] not in ("POWER", "GROUND")}


def read_lefs(paths):
    """Masters of the LEF files, with class, size and pins"""
    masters = {}
    for path in paths:
        readable(path, "LEF")
        say("reading %s" % path)
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        master = None
        pin = None
        block = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = "%s line %d" % (path, number)

            # Skip bodies that hold nothing of the masters
            if block:
                if words == ["END"] or words == ["END", block]:
                    block = None
                continue
            if master is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    block = "PROPERTYDEFINITIONS"
                elif words[0] == "MACRO" and words[-1] != ";":
                    if len(words) != 2:
                        raise CannotRun("%s: cannot read %r" % (where, line.strip()))
                    master = Master(words[1])
                continue

            # Pin of a master
            if pin is not None:
                if words[0] == "PORT":
                    block = "PORT"
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] in ("DIRECTION", "USE") and len(words) >= 3:
                    info = master.pins[pin]
                    master.pins[pin] = (words[1], info[1]) if words[0] == "DIRECTION" else (info[0], words[1])
                continue

            # Master
            if words[0] == "END" and words[1:] == [master.name]:
                masters[master.name] = master
                master = None
            elif words[0] == "CLASS":
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError
                    master.width, master.height = float(words[1]), float(words[3])
                except ValueError:
                    raise CannotRun("%s: cannot read %r" % (where, line.strip()))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                master.pins[pin] = ("", "SIGNAL")
            elif words[0] == "OBS":
                block = "OBS"
        if master is not None or block:
            raise CannotRun("%s ends inside %s" % (path, master.name if master else block))
    if not masters:
        raise CannotRun("the LEF files define no master")
    return masters


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = []
        self.use = []
        self.connections = []
        self.pins = {}
        self.wildcards = {}

    def add_net(self, name, connections, use):
        net = len(self.nets)
        self.nets.append(name)
        self.use.append(use)
        self.connections.append([])
        for component, pin in connections:
            if component == "*":
                self.wildcards.setdefault(pin, []).append(net)
                continue
            self.connections[net].append((component, pin))
            if component != "PIN":
                self.pins.setdefault(component, {}).setdefault(pin, []).append(net)

    def nets_of(self, component, pin):
        return self.pins.get(component, {}).get(pin, []) + self.wildcards.get(pin, [])


class Lines:
    """Lines of a file with their numbers"""

    def __init__(self, handle, path):
        self.handle = handle
        self.path = path
        self.number = 0

    def __iter__(self):
        for line in self.handle:
            self.number += 1
            yield line

    def fail(self, text, line=None):
        where = "%s line %d" % (self.path, self.number)
        if line is not None:
            text = "%s %r" % (text, line.strip()[:100])
        raise CannotRun("%s: %s" % (where, text))


def statements(lines, section):
    """Statements of one DEF section as token lists, up to its END line"""
    tokens = []
    first = None
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = TOKEN.findall(text)
        if not tokens:
            if words[:2] == ["END", section]:
                if len(words) != 2:
                    lines.fail("cannot read", line)
                return
            if words[0] != "-":
                lines.fail("cannot read in %s" % section, line)
            first = lines.number
        for word in words:
            if word == ";":
                yield first, tokens
                tokens = []
            elif tokens or word == "-":
                tokens.append(word)
            else:
                lines.fail("cannot read in %s" % section, line)
    raise CannotRun("%s ends inside %s" % (lines.path, section))


def parse_component(tokens):
    """Name, master and placement (x, y, orientation) of a component"""
    if len(tokens) < 3:
        raise ValueError
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ValueError
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            group = tokens[index + 2:index + 7]
            if len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise ValueError
            place = (int(group[1]), int(group[2]), group[4])
            index += 7
        elif key == "UNPLACED" or key in COMPONENT_KEYS:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError
    return name, master, place


def parse_net(tokens):
    """Name, connections and use of a net"""
    if len(tokens) < 2:
        raise ValueError
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens):
            raise ValueError
        component, pin = tokens[index + 1], tokens[index + 2]
        if tokens[index + 3] == ")":
            index += 4
        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            index += 6
        else:
            raise ValueError
        connections.append((component, pin))
    if index < len(tokens) and tokens[index] != "+":
        raise ValueError
    use = "SIGNAL"
    for position in range(index, len(tokens)):
        if tokens[position] != "+":
            continue
        key = tokens[position + 1] if position + 1 < len(tokens) else ""
        if key not in NET_KEYS:
            raise ValueError
        if key == "USE":
            use = tokens[position + 2]
    return tokens[1], connections, use


def parse_port(tokens):
    """Name and direction of a port"""
    if len(tokens) < 2:
        raise ValueError
    direction = None
    for position in range(2, len(tokens) - 1):
        if tokens[position] == "+" and tokens[position + 1] == "DIRECTION":
            direction = tokens[position + 2]
    return tokens[1], direction


def skip_section(lines, keyword):
    end = ["ENDEXT"] if keyword == "BEGINEXT" else ["END", keyword]
    for line in lines:
        if line.split()[:len(end)] == end:
            return
    raise CannotRun("%s ends inside %s" % (lines.path, keyword))


def read_def(path):
    """Units, components and net connections of a DEF file"""
    readable(path, "DEF")
    say("reading %s" % path)
    layout = Layout()
    sections = set()
    with open(path, errors="replace") as handle:
        lines = Lines(handle, path)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) == 3:
                layout.design = words[1]
            elif keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                    lines.fail("cannot read", line)
                layout.units = int(words[3])
            elif keyword in ("COMPONENTS", "PINS", "NETS"):
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";" or keyword in sections:
                    lines.fail("cannot read", line)
                sections.add(keyword)
                count = 0
                for first, tokens in statements(lines, keyword):
                    count += 1
                    try:
                        if keyword == "COMPONENTS":
                            name, master, place = parse_component(tokens)
                            if name in layout.components:
                                raise CannotRun("%s line %d: component %s twice" % (path, first, name))
                            layout.components[name] = (master, place)
                        elif keyword == "PINS":
                            name, direction = parse_port(tokens)
                            if layout.ports.get(name, direction) != direction:
                                raise CannotRun("%s line %d: port %s with two directions" % (path, first, name))
                            layout.ports[name] = direction
                        else:
                            layout.add_net(*parse_net(tokens))
                    except (ValueError, IndexError):
                        raise CannotRun("%s line %d: cannot read the statement %r"
                                        % (path, first, " ".join(tokens)[:100]))
                if count != int(words[1]):
                    raise CannotRun("%s: %s gives %s statements and holds %d" % (path, keyword, words[1], count))
                say("%d %s" % (count, keyword.lower()))
            elif keyword in SKIPPED_SECTIONS and (keyword == "BEGINEXT" or words[-1] == ";"):
                skip_section(lines, keyword)
            elif words == ["END", "DESIGN"]:
                break
        else:
            raise CannotRun("%s has no END DESIGN line" % path)
    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in sections:
            raise CannotRun("%s has no %s section" % (path, keyword))
    if layout.units is None:
        raise CannotRun("%s has no UNITS DISTANCE MICRONS line" % path)
    for component in layout.pins:
        if component not in layout.components:
            raise CannotRun("%s: a net connects %s, which is no component" % (path, component))
    for connections in layout.connections:
        for component, pin in connections:
            if component == "PIN" and pin not in layout.ports:
                raise CannotRun("%s: a net connects port %s, which the PINS section lacks" % (path, pin))
    return layout


def shown(name):
    return re.sub(r"\\(.)", r"\1", name)


def repeater_input(master):
    """Input pin of a buffer or inverter, else None"""
    if not BUFFER.match(master.name) and not INVERTER.match(master.name):
        return None
    inputs = [pin for pin, (direction, _) in master.signal_pins().items() if direction == "INPUT"]
    return inputs[0] if len(inputs) == 1 else None


def clock_input(master):
    return "CLK" if CLOCK_GATE.match(master.name) else repeater_input(master)


class Cluster:
    def __init__(self, number):
        self.number = number
        self.name = "cluster %s" % number
        self.spares = []
        self.domains = set()
        self.complete = False
        self.extremes = None

    def distance(self, point):
        """Manhattan distance from a point to the farthest cell of the cluster"""
        high_sum, low_sum, high_difference, low_difference = self.extremes
        total, difference = point[0] + point[1], point[0] - point[1]
        return max(high_sum - total, total - low_sum, high_difference - difference, difference - low_difference)


class Level:
    """Spares, clusters and registers of one level, and what was found wrong"""

    def __init__(self, layout, masters, blocks, scan):
        self.layout = layout
        self.masters = masters
        self.scan_enable, scan_in, self.scan_out_name = scan
        self.scan_in = re.compile(r"^%s(\[\d+\])?$" % re.escape(scan_in))
        self.scan_out = re.compile(r"^%s(\[\d+\])?$" % re.escape(self.scan_out_name))
        self.misses = []
        self.used = []
        self.registers = []
        self.clusters = {}
        self.placed = {kind: 0 for kind in KINDS}
        self.used_kinds = {kind: 0 for kind in KINDS}
        self.spare_count = 0
        self.spare_area = 0.0
        self.cell_area = 0.0

        # Sort the components
        registers = []
        for name, (master_name, place) in sorted(layout.components.items()):
            master = masters.get(master_name)
            if master is None:
                if master_name in blocks:
                    continue
                raise CannotRun("component %s is %s, which no LEF file defines" % (shown(name), master_name))
            if SPARE_LIKE.match(name):
                self.add_spare(name, master, place)
            elif not master.kind.startswith("CORE") or PHYSICAL.match(master_name):
                continue
            else:
                self.cell_area += master.width * master.height
                if REGISTER.match(master_name):
                    registers.append((name, master, self.centre(name, master, place)))

        # Clock domain of every register
        for name, master, point in registers:
            domain, reason = self.domain(name, master)
            if domain is None:
                raise CannotRun("cannot trace the clock of register %s: %s" % (shown(name), reason))
            self.registers.append((name, point, domain))
        self.domains = sorted(set(domain for _, _, domain in self.registers))

        for cluster in self.clusters.values():
            self.judge_cluster(cluster)

    def master_of(self, component):
        return self.masters.get(self.layout.components[component][0])

    def net_name(self, net):
        return shown(self.layout.nets[net])

    def driver(self, net):
        """The input port or cell output that drives a net, or None and why"""
        found = []
        macros = []
        for component, pin in self.layout.connections[net]:
            if component == "PIN":
                if self.layout.ports[pin] == "INPUT":
                    found.append((component, pin))
                continue
            master = self.master_of(component)
            if master is None:
                macros.append("%s %s" % (shown(component), pin))
            elif master.pins.get(pin, ("", ""))[0] == "OUTPUT":
                found.append((component, pin))
        if len(found) == 1:
            return found[0], None
        if found:
            return None, "%s has %d drivers" % (self.net_name(net), len(found))
        if macros:
            return None, "%s comes from the macro pin %s" % (self.net_name(net), macros[0])
        return None, "%s has no driver" % self.net_name(net)

    def source(self, net, follow):
        """Driver of a net, traced back through the cells whose input follow names, and
        whether an odd number of inverters lies between"""
        seen = set()
        inverted = False
        while net not in seen:
            seen.add(net)
            driver, reason = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, reason, inverted
            component = driver[0]
            master = self.master_of(component)
            through = follow(master)
            if through is None:
                return driver, None, inverted
            inverted ^= bool(INVERTER.match(master.name))
            nets = self.layout.nets_of(component, through)
            if not nets:
                return None, "%s %s is open" % (shown(component), through), inverted
            net = nets[0]
        return None, "%s lies on a loop" % self.net_name(net), inverted

    def described(self, driver, reason):
        if driver is None:
            return reason
        if driver[0] == "PIN":
            return "port %s" % driver[1]
        return "%s %s (%s)" % (shown(driver[0]), driver[1], self.layout.components[driver[0]][0])

    def domain(self, name, master):
        """Clock port of a flop, through buffers, inverters and clock gates, or None and why"""
        pins = [pin for pin, (direction, use) in master.pins.items() if use == "CLOCK" and direction == "INPUT"]
        if len(pins) != 1:
            return None, "%s has %d clock pins" % (master.name, len(pins))
        nets = self.layout.nets_of(name, pins[0])
        if not nets:
            return None, "%s open" % pins[0]
        driver, reason, _ = self.source(nets[0], clock_input)
        if driver is None or driver[0] != "PIN":
            return None, "%s on %s, which comes from %s" % (pins[0], self.net_name(nets[0]),
                                                            self.described(driver, reason))
        return driver[1], None

    def chain_loads(self, nets):
        """Scan inputs and scan-out ports that nets reach through buffers and inverters, and every other load"""
        chain = 0
        others = []
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.layout.connections[net]:
                if component == "PIN":
                    if self.scan_out.match(pin) and self.layout.ports[pin] == "OUTPUT":
                        chain += 1
                    else:
                        others.append("port %s" % pin)
                    continue
                master = self.master_of(component)
                direction = master.pins.get(pin, ("", ""))[0] if master else ""
                if direction == "OUTPUT":
                    continue
                if master and REGISTER.match(master.name) and pin == "SI":
                    chain += 1
                elif master and repeater_input(master) == pin:
                    for output, (direction, _) in master.signal_pins().items():
                        if direction == "OUTPUT":
                            nets.extend(self.layout.nets_of(component, output))
                else:
                    others.append("%s %s" % (shown(component), pin))
        return chain, others

    def chain_faults(self, name):
        """What keeps a spare scan flop off the scan chains"""
        faults = []
        enable = self.layout.nets_of(name, "SE")
        if not enable:
            faults.append("SE open")
        else:
            driver, reason, inverted = self.source(enable[0], repeater_input)
            if driver != ("PIN", self.scan_enable):
                faults.append("SE on %s, which comes from %s, not port %s"
                              % (self.net_name(enable[0]), self.described(driver, reason), self.scan_enable))
            elif inverted:
                faults.append("SE on %s, which inverts port %s" % (self.net_name(enable[0]), self.scan_enable))
        chain_in = self.layout.nets_of(name, "SI")
        if not chain_in:
            faults.append("SI open")
        else:
            driver, reason, _ = self.source(chain_in[0], repeater_input)
            if driver is None:
                chained = False
            elif driver[0] == "PIN":
                chained = bool(self.scan_in.match(driver[1]))
            else:
                chained = bool(REGISTER.match(self.layout.components[driver[0]][0]))
            if not chained:
                faults.append("SI on %s, which comes from %s, no flop and no scan input"
                              % (self.net_name(chain_in[0]), self.described(driver, reason)))
        return faults

    def centre(self, name, master, place):
        if place is None:
            raise CannotRun("%s is not placed" % shown(name))
        if master.width is None:
            raise CannotRun("the LEF of %s gives no size" % master.name)
        x, y, orient = place
        width, height = (master.height, master.width) if orient in TURNED else (master.width, master.height)
        return x / self.layout.units + width / 2, y / self.layout.units + height / 2

    def add_spare(self, name, master, place):
        self.spare_count += 1
        self.spare_area += master.width * master.height
        match = SPARE.match(name)
        if not match:
            self.misses.append("%s does not follow the spare naming spareNN_KINDk" % name)
            return
        number, kind, index = match.group(1), match.group(2), int(match.group(3))
        if kind not in KINDS:
            self.misses.append("%s is of no spare kind" % name)
            return
        self.placed[kind] += 1
        if master.name != KINDS[kind][0]:
            self.misses.append("%s is %s, not %s" % (name, master.name, KINDS[kind][0]))
        cluster = self.clusters.setdefault(number, Cluster(number))
        cluster.spares.append((name, kind, index, master, self.centre(name, master, place)))

    def judge_cluster(self, cluster):
        complete = True

        # Every kind at its count, numbered from 0
        for kind, (_, count, _) in KINDS.items():
            numbers = sorted(index for _, sort, index, _, _ in cluster.spares if sort == kind)
            if numbers != list(range(count)):
                complete = False
                self.misses.append("%s holds %s, a complete cluster %s"
                                   % (cluster.name, kind_list(kind, numbers), kind_list(kind, list(range(count)))))

        # Tie nets of the cluster's own tie cells
        ties = {}
        for name, kind, _, master, _ in cluster.spares:
            for pin in self.layout.pins.get(name, {}):
                if pin not in master.pins:
                    raise CannotRun("a net connects pin %s of %s, which %s does not have" % (pin, name, master.name))
            if kind in TIES:
                for pin, (direction, _) in master.signal_pins().items():
                    if direction == "OUTPUT":
                        for net in self.layout.nets_of(name, pin):
                            ties[net] = TIES[kind]

        # Every other spare unused: inputs tied, clock from a register's
        # clock port, and output open but for the scan flops' chain output
        for name, kind, _, master, _ in cluster.spares:
            if master.name != KINDS[kind][0]:
                complete = False
            if kind in TIES:
                continue
            reasons = []
            off_chain = []
            levels = KINDS[kind][2]
            for pin, (direction, use) in sorted(master.signal_pins().items()):
                nets = self.layout.nets_of(name, pin)
                net_names = ", ".join(self.net_name(net) for net in nets)
                if kind == CHAINED and pin in ("SE", "SI"):
                    continue
                if kind == CHAINED and direction == "OUTPUT":
                    chain, others = self.chain_loads(list(nets))
                    if others:
                        more = ", and %d more" % (len(others) - 3) if len(others) > 3 else ""
                        reasons.append("%s reaches %s%s" % (pin, ", ".join(others[:3]), more))
                    if not chain:
                        off_chain.append("%s reaches no scan input and no %s port" % (pin, self.scan_out_name))
                elif direction == "OUTPUT":
                    if nets:
                        reasons.append("%s drives %s" % (pin, net_names))
                elif use == "CLOCK":
                    domain, reason = self.domain(name, master)
                    if domain is None:
                        reasons.append(reason)
                    elif domain not in self.domains:
                        reasons.append("%s on %s, from port %s, which clocks no register" % (pin, net_names, domain))
                    else:
                        cluster.domains.add(domain)
                elif not nets:
                    reasons.append("%s open" % pin)
                elif not all(net in ties for net in nets):
                    reasons.append("%s on %s" % (pin, net_names))
                elif pin in levels and any(ties[net] != levels[pin] for net in nets):
                    reasons.append("%s tied %s" % (pin, "high" if levels[pin] == "low" else "low"))
            if kind == CHAINED:
                faults = self.chain_faults(name) + off_chain
                if faults:
                    complete = False
                    self.misses.append("%s in %s is off the scan chains: %s" % (name, cluster.name, "; ".join(faults)))
            if reasons:
                complete = False
                self.used_kinds[kind] += 1
                self.used.append("%s in %s: %s" % (name, cluster.name, "; ".join(reasons)))

        cluster.complete = complete
        if complete:
            points = [spare[4] for spare in cluster.spares]
            cluster.extremes = (max(x + y for x, y in points), min(x + y for x, y in points),
                                max(x - y for x, y in points), min(x - y for x, y in points))

    def nearest(self):
        """Each register with its domain and its nearest and next complete cluster with a spare flop
        on that domain, and their distances"""
        complete = [cluster for _, cluster in sorted(self.clusters.items()) if cluster.complete]
        rows = []
        for name, point, domain in self.registers:
            ranked = sorted((cluster.distance(point), cluster.number) for cluster in complete
                            if domain in cluster.domains)[:2]
            ranked += [(float("inf"), None)] * (2 - len(ranked))
            rows.append((name, point, domain, ranked[0], ranked[1]))
        return rows


def kind_list(kind, numbers):
    if not numbers:
        return "no %s" % kind
    return "%d %s (%s)" % (len(numbers), kind, ", ".join("%s%d" % (kind, number) for number in numbers))


def format_table(rows, left=1, last_left=False):
    """Columns padded to their widest cell, the first ones left, and the last if last_left"""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    last = len(widths) - 1
    return ["  ".join(cell.ljust(widths[column]) if column < left or (last_left and column == last)
                      else cell.rjust(widths[column])
                      for column, cell in enumerate(row)).rstrip() for row in rows]


def scan_ports(options):
    return options.scan_enable, options.scan_in, options.scan_out


def check(options):
    masters = read_lefs(options.lef)
    layout = read_def(options.def_file)
    if layout.design != options.level:
        raise CannotRun("%s holds design %s, not %s" % (options.def_file, layout.design, options.level))
    level = Level(layout, masters, set(options.block), scan_ports(options))
    say("%s: %d registers, %d spare cells in %d clusters" % (options.level, len(level.registers),
                                                             level.spare_count, len(level.clusters)))
    if not level.registers:
        raise CannotRun("%s has no registers to measure from" % options.level)
    clusters = len(level.clusters)
    complete = sum(1 for cluster in level.clusters.values() if cluster.complete)
    say("%s: clock domains %s" % (options.level, ", ".join(
        "%s (%d registers)" % (domain, sum(1 for register in level.registers if register[2] == domain))
        for domain in level.domains)))

    # Kinds
    kinds = [("Kind", "Master", "Per cluster", "Placed", "Expected", "Used", "Area um2")]
    for kind, (master_name, count, _) in KINDS.items():
        area = masters[master_name].width * masters[master_name].height if master_name in masters else 0.0
        kinds.append((kind, master_name, str(count), str(level.placed[kind]), str(count * clusters),
                      "-" if kind in TIES else str(level.used_kinds[kind]), "%.3f" % (area * level.placed[kind])))

    # Distance from every register to its nearest complete cluster with a
    # spare flop on the register's clock
    distance = options.distance
    reach = {domain: [0, 0, None] for domain in level.domains}
    worst = None
    for name, _, domain, (length, number), _ in level.nearest():
        figures = reach[domain]
        figures[0] += 1
        if length > distance + 1e-9:
            figures[1] += 1
        if figures[2] is None or length > figures[2][0]:
            figures[2] = (length, name, number)
        if worst is None or length > worst[0]:
            worst = (length, name, number, domain)
    if complete == 0:
        worst_text = "no complete cluster"
    elif worst[2] is None:
        worst_text = "no complete cluster with a spare flop on %s" % worst[3]
    else:
        worst_text = "%.2f um (%s on %s to cluster %s)" % (worst[0], shown(worst[1]), worst[3], worst[2])
    if not level.spare_count:
        level.misses.insert(0, "no spare cells")
    elif complete == 0:
        level.misses.append("no complete cluster, so no register has a spare cluster within D")

    domains = [("Clock", "Registers", "Clusters", "Largest um", "Beyond D", "Verdict", "Farthest register")]
    for domain in level.domains:
        registers, beyond, (length, name, number) = reach[domain]
        served = sum(1 for cluster in level.clusters.values() if cluster.complete and domain in cluster.domains)
        if complete and not served:
            level.misses.append("all %d %s registers beyond D %g um, as no complete cluster has a spare flop on %s"
                                % (registers, domain, distance, domain))
        elif complete and beyond:
            level.misses.append("%d of %d %s registers beyond D %g um of every complete cluster with a spare flop "
                                "on %s" % (beyond, registers, domain, distance, domain))
        domains.append((domain, str(registers), str(served), "%.2f" % length if served else "-",
                        str(beyond) if complete else "-", "MISS" if beyond or not served else "PASS",
                        "%s to cluster %s" % (shown(name), number) if served else "-"))
    beyond = sum(figures[1] for figures in reach.values())
    share = 100.0 * level.spare_area / level.cell_area if level.cell_area else 0.0

    figures = [("Figure", "Value"),
               ("clusters", str(clusters)),
               ("complete clusters", str(complete)),
               ("spare cells", str(level.spare_count)),
               ("used spares", str(len(level.used))),
               ("spare area", "%.3f um2" % level.spare_area),
               ("standard-cell area", "%.3f um2" % level.cell_area),
               ("spare share", "%.2f%%" % share),
               ("registers", str(len(level.registers))),
               ("largest distance", worst_text),
               ("D", "%g um" % distance),
               ("registers beyond D", str(beyond) if complete else "-")]

    lines = format_table(kinds, 2) + [""] + format_table(figures, 2) + [""] + format_table(domains, 1, True)
    for line in lines:
        if line:
            say("  " + line)
    notes = ["used  %s" % text for text in level.used] + ["MISS  %s" % text for text in level.misses]
    for line in notes:
        say("  " + line)

    summary = "%d clusters, %d complete, %d spare cells, %.3f um2 (%.2f%% of the standard cells), " \
              "largest distance %s, D %g um" % (clusters, complete, level.spare_count, level.spare_area, share,
                                                worst_text, distance)
    if level.misses:
        verdict = "MISS %s: %d missed, first: %s; %s" % (options.level, len(level.misses), level.misses[0], summary)
    else:
        verdict = "PASS %s: %s" % (options.level, summary)

    # Report with every cluster
    rows = [("Cluster", "Cells", "Complete", "Centre x um", "Centre y um", "Flop clocks")]
    for number, cluster in sorted(level.clusters.items()):
        points = [spare[4] for spare in cluster.spares]
        rows.append((number, str(len(points)), "yes" if cluster.complete else "no",
                     "%.2f" % (sum(x for x, _ in points) / len(points)),
                     "%.2f" % (sum(y for _, y in points) / len(points)),
                     " ".join(sorted(cluster.domains)) or "-"))
    text = ["Spare cells of %s" % options.level, "DEF %s" % options.def_file,
            "Standard-cell area without spares, fill, decaps and taps. A register's distance to a cluster is",
            "the Manhattan distance from its centre to the farthest cell centre of the cluster, and it counts",
            "only clusters that are complete and have a spare flop on the register's clock.", ""]
    text += lines + [""] + format_table(rows) + [""] + (notes or ["no used spare and no miss"])
    text += ["", "%s: %s" % (NAME, verdict)]
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    say("report in %s" % options.report)
    say(verdict)
    return 1 if level.misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--distance", type=float, required=True, help="largest register distance D in um")
    parser.add_argument("--block", nargs="*", default=[], help="masters without a LEF, such as a partition")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port or bus")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port or bus")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        return check(options)
    except CannotRun as error:
        say("cannot run: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
