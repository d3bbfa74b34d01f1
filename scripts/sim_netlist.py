#!/usr/bin/env python3
"""Netlist copy for simulation with the kit's cell models"""

import argparse
import re
import sys

# The kit models each cell in its regular threshold only; the LVT and SLVT
# twins have the same function, so their instances are renamed to it.
TWIN = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|SL)(\s)", re.MULTILINE)


def renamer(old, new):
    """Declaration and instances of module old under the name new"""
    declaration = re.compile(r"^(\s*module\s+)%s\b" % re.escape(old), re.MULTILINE)
    instance = re.compile(r"^(\s*)%s(\s)" % re.escape(old), re.MULTILINE)

    def rename(text):
        text, declared = declaration.subn(r"\g<1>" + new, text)
        text, placed = instance.subn(r"\g<1>" + new + r"\g<2>", text)
        return text, declared, placed
    return rename


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="module to simulate under another name, such as a testbench's")
    options = parser.parse_args()

    # Parse the module renames
    renames = []
    for pair in options.rename:
        old, _, new = pair.partition("=")
        if not re.fullmatch(r"\w+", old) or not re.fullmatch(r"\w+", new):
            print("sim_netlist: cannot run: --rename %s is not OLD=NEW" % pair)
            return 2
        renames.append((old, new, renamer(old, new)))
    declared = {old: 0 for old, _, _ in renames}

    renamed = 0
    with open(options.output, "w") as handle:
        for path in options.netlists:
            try:
                with open(path) as source:
                    text = source.read()
            except OSError as error:
                print("sim_netlist: cannot run: %s" % error)
                return 2
            if "module" not in text:
                print("sim_netlist: cannot run: no module in %s" % path)
                return 2
            text, count = TWIN.subn(r"\1\2_ASAP7_75t_R\4", text)
            renamed += count
            for old, new, rename in renames:
                text, count, placed = rename(text)
                declared[old] += count
                if count or placed:
                    print("sim_netlist: module %s renamed %s in %s, with %d instances" % (old, new, path, placed))
            handle.write(text)
            handle.write("\n")

    # Fail a rename that found no module to rename
    missing = [old for old, count in declared.items() if count == 0]
    if missing:
        print("sim_netlist: cannot run: no module %s in %s" % (" or ".join(missing), " ".join(options.netlists)))
        return 2
    print("sim_netlist: wrote %s, %d cells renamed to their regular-threshold twins" % (options.output, renamed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
