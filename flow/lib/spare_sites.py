#!/usr/bin/env python3
# Spare cluster sites

import argparse
import sys


def read_numbers(path, width):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != width:
                sys.exit(f"spare_sites: {path}:{number}: expected {width} numbers, read '{line.strip()}'")
            rows.append(tuple(float(field) for field in fields))
    return rows


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def squares(registers, radius, blocked):
    """Cover with the squares of a grid turned by 45 degrees, trying eight
    offsets a side, and put a site at the centre of each square's registers."""
    side = 2 * radius
    best = None
    for a in range(8):
        for b in range(8):
            cells = {}
            for index, (x, y) in enumerate(registers):
                key = (int((x + y + side * a / 8) // side), int((x - y + side * b / 8) // side))
                cells.setdefault(key, []).append(index)
            if best is None or len(cells) < len(best):
                best = cells
    sites = []
    for key in sorted(best):
        group = [registers[index] for index in best[key]]
        u = [x + y for x, y in group]
        v = [x - y for x, y in group]
        cu, cv = (min(u) + max(u)) / 2, (min(v) + max(v)) / 2
        site = ((cu + cv) / 2, (cu - cv) / 2)
        if any(x0 <= site[0] <= x1 and y0 <= site[1] <= y1 for x0, y0, x1, y1 in blocked):
            site = min(group, key=lambda point: distance(point, site))
        sites.append(site)
    return sites


def greedy(registers, radius):
    """Each new site is the register that reaches the most registers still
    uncovered."""
    bucket = max(radius / 2, 1.0)
    grid = {}
    for index, (x, y) in enumerate(registers):
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    span = int(radius // bucket) + 1
    reach = []
    for x, y in registers:
        column, row = int(x // bucket), int(y // bucket)
        found = set()
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for other in grid.get((i, j), ()):
                    if distance(registers[other], (x, y)) <= radius:
                        found.add(other)
        reach.append(found)
    uncovered = set(range(len(registers)))
    sites = []
    while uncovered:
        best = max(sorted(uncovered), key=lambda index: len(reach[index] & uncovered))
        sites.append(registers[best])
        uncovered -= reach[best]
    return sites


def prune(registers, sites, radius):
    """Drop sites whose registers all lie within the radius of others."""
    kept = list(sites)
    for site in sorted(sites, key=lambda site: sum(distance(site, point) <= radius for point in registers)):
        trial = [other for other in kept if other is not site]
        if trial and all(min(distance(point, other) for other in trial) <= radius for point in registers):
            kept = trial
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="register centres, 'x y' in um, a line each")
    parser.add_argument("radius", type=float, help="cover radius in um")
    parser.add_argument("--blocked", help="boxes that take no site, 'x0 y0 x1 y1' in um, a line each")
    args = parser.parse_args()

    registers = read_numbers(args.registers, 2)
    blocked = read_numbers(args.blocked, 4) if args.blocked else []
    if not registers:
        sys.exit("spare_sites: no registers to cover")

    # Keep the smaller of the two covers
    covers = {}
    for name, sites in (("squares", squares(registers, args.radius, blocked)),
                        ("greedy", greedy(registers, args.radius))):
        covers[name] = prune(registers, sites, args.radius)
        print(f"spare_sites: {name} cover, {len(sites)} sites, {len(covers[name])} after pruning",
              file=sys.stderr)
    name = min(covers, key=lambda name: len(covers[name]))
    worst = max(min(distance(point, site) for site in covers[name]) for point in registers)
    print(f"spare_sites: {name} cover kept, {len(covers[name])} sites, "
          f"farthest register {worst:.2f} um from a site", file=sys.stderr)
    for x, y in covers[name]:
        print(f"{x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
