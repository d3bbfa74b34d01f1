#!/usr/bin/env python3
# Abstract comparison

import re
import sys


def shapes(path):
    """Each pin's and the obstruction's shapes, by layer, as sorted text."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"abstract: {path} holds {len(macros)} macros, expected 1")
    name, body = macros[0]
    found = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
        found[f"pin {pin}"] = sorted(" ".join(line.split()) for line in pin_body.splitlines() if line.strip())
    for block in re.findall(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M):
        found.setdefault("obstruction", []).extend(" ".join(line.split()) for line in block.splitlines() if line.strip())
    if "obstruction" in found:
        found["obstruction"].sort()
    size = re.search(r"^\s*SIZE (.*?);", body, re.M)
    found["size"] = [size.group(1).strip() if size else ""]
    return name, found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstract.py BASE.lef CHANGED.lef")
    base_name, base = shapes(sys.argv[1])
    changed_name, changed = shapes(sys.argv[2])
    print(f"abstract: comparing {sys.argv[2]} with {sys.argv[1]}")
    differences = []
    if base_name != changed_name:
        differences.append(f"macro {changed_name} against {base_name}")
    for key in sorted(set(base) | set(changed)):
        if base.get(key) != changed.get(key):
            differences.append(key)
    pins = sum(1 for key in base if key.startswith("pin "))
    if differences:
        print(f"abstract: MISS {len(differences)} of {pins} pins, the obstruction or the size differ: "
              + ", ".join(differences[:10]))
        sys.exit(1)
    print(f"abstract: PASS {pins} pins, the obstruction and the size equal the base's")


if __name__ == "__main__":
    main()
