#!/usr/bin/env python3
"""Netlist copy for simulation with the kit's cell models"""

import argparse
import re
import sys

# The kit models each cell in its regular threshold only; the LVT and SLVT
# twins have the same function, so their instances are renamed to it.
TWIN = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|SL)(\s)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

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
            handle.write(text)
            handle.write("\n")
    print("sim_netlist: wrote %s, %d cells renamed to their regular-threshold twins" % (options.output, renamed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
