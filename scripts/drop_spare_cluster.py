#!/usr/bin/env python3
"""DEF without one spare cluster"""

import argparse
import re
import sys

import check_spares

NAME = "faults"
CONNECTION = re.compile(r"[ ]?\(\s+(\S+)\s+\S+\s+(?:\+\s+SYNTHESIZED\s+)?\)")


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def choose(level, distance):
    """The complete cluster whose loss leaves a register farthest from the rest on its clock"""
    worst = None
    for name, _, domain, (_, nearest), (length, number) in level.nearest():
        if nearest is not None and (worst is None or length > worst[0]):
            worst = (length, nearest, name, domain, number)
    if worst is None:
        raise check_spares.CannotRun("no complete spare cluster to remove")
    length, nearest, register, domain, number = worst
    if length <= distance:
        raise check_spares.CannotRun("no single cluster's removal puts a register beyond D %g um" % distance)
    if number is None:
        say("removing cluster %s leaves no complete cluster with a spare flop on %s" % (nearest, domain))
    else:
        say("removing cluster %s puts %s on %s %.2f um from its nearest remaining cluster %s with a spare flop "
            "on that clock, D %g um" % (nearest, check_spares.shown(register), domain, length, number, distance))
    return nearest


def connections_end(body):
    """Offset of the first plus sign outside parentheses, where the connections end"""
    depth = 0
    for match in re.finditer(r"\S+", body):
        word = match.group(0)
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word in ("+", ";") and depth == 0:
            return match.start()
    return len(body)


def chain_joins(layout, names):
    """Scan-in net of each removed scan flop by its output net, so that the chains close over the cluster"""
    joins = {}
    for name in names:
        outputs = layout.nets_of(name, "QN")
        inputs = layout.nets_of(name, "SI")
        if "_%s" % check_spares.CHAINED in name and outputs and inputs:
            joins[layout.nets[outputs[0]]] = layout.nets[inputs[0]]
    closed = {}
    for net in joins:
        end = net
        seen = set()
        while end in joins and end not in seen:
            seen.add(end)
            end = joins[end]
        if end in joins:
            raise check_spares.CannotRun("the removed scan flops close a loop at %s" % net)
        closed[net] = end
    return closed


def write_without(source, target, names, joins):
    """Copy the DEF without the named components and their net connections, with each
    removed scan flop's output net merged into its scan-in net"""
    with open(source, errors="replace") as handle:
        text = handle.read()
    dropped = {"COMPONENTS": 0, "NETS": 0}
    output = []
    section = None
    statement = []
    places = {}
    moved = {}
    for line in text.splitlines(keepends=True):
        words = line.split()
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                header = len(output)
            output.append(line)
            continue
        if words[:2] == ["END", section]:
            count = int(output[header].split()[1]) - dropped[section]
            output[header] = "%s %d ;\n" % (section, count)
            output.append(line)
            section = None
            continue
        statement.append(line)
        if not words or words[-1] != ";":
            continue
        body = "".join(statement)
        statement = []
        name = body.split()[1]
        if section == "COMPONENTS":
            if name in names:
                dropped[section] += 1
                continue
        else:
            head_end = connections_end(body)
            head = CONNECTION.sub(lambda match: "" if match.group(1) in names else match.group(0), body[:head_end])
            if name in joins:
                moved.setdefault(joins[name], []).extend(match.group(0) for match in CONNECTION.finditer(head))
                dropped[section] += 1
                continue
            if head != body[:head_end]:
                if not CONNECTION.search(head):
                    dropped[section] += 1
                    continue
                body = head + body[head_end:]
            places[name] = len(output)
        output.append(body)

    # Chain loads onto the scan-in nets
    for name, connections in moved.items():
        if name not in places:
            raise check_spares.CannotRun("the scan-in net %s of a removed scan flop is gone" % name)
        index = places[name]
        output[index] = output[index].replace("- %s" % name, "- %s%s" % (name, "".join(connections)), 1)
    with open(target, "w") as handle:
        handle.write("".join(output))
    return dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    check_spares.NAME = NAME
    try:
        masters = check_spares.read_lefs(options.lef)
        layout = check_spares.read_def(options.def_file)
        level = check_spares.Level(layout, masters, set(options.block), check_spares.scan_ports(options))
        number = choose(level, options.distance)
    except check_spares.CannotRun as error:
        say("cannot run: %s" % error)
        return 2

    # Every component of the cluster, complete kinds or not
    names = {name for name in layout.components if name.startswith("spare%s_" % number)}
    try:
        joins = chain_joins(layout, names)
        dropped = write_without(options.def_file, options.out, names, joins)
    except check_spares.CannotRun as error:
        say("cannot run: %s" % error)
        return 2
    say("wrote %s without %d components of cluster %s, with %d scan chain nets joined over its scan flops "
        "and %d other nets left without a connection"
        % (options.out, dropped["COMPONENTS"], number, len(joins), dropped["NETS"] - len(joins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
