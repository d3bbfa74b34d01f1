# Hand-off views under a level's own name

import os
import re
import sys
from collections import Counter

import pya


def note(text):
    print(f"rename: {text}", flush=True)


def stop(text):
    note(f"cannot rename: {text}")
    sys.exit(1)


def words(name):
    return globals().get(name, "").split()


def setting(name):
    value = globals().get(name, "")
    if not value:
        stop(f"no {name} given")
    return value


level = setting("level")
module = setting("module")
source_dir = setting("layout_views")
target_dir = setting("views")
suffix = setting("suffix")
corners = words("corners") or ["slow", "fast", "typical"]
allowed = re.compile(globals().get("allow_empty") or "(?!)")

# Read the name map, layout name to hand-off name
new_names = {}
for entry in words("names"):
    old, _, new = entry.partition("=")
    if not old or not new or old == new or old in new_names:
        stop(f"cannot read the name map entry {entry!r}")
    new_names[old] = new
if new_names.get(module) != level:
    stop(f"the name map {' '.join(words('names'))!r} does not rename {module} to {level}")
if len(set(new_names.values())) != len(new_names):
    stop("the name map gives two names the same new name")

# List the views: kind, corner, layout file and hand-off file
views = [("lef", None, f"{module}.lef", f"{level}.lef"), ("netlist", None, f"{module}.v", f"{level}.v")]
views += [("liberty", corner, f"{module}_{corner}.lib", f"{level}_{corner}.lib") for corner in corners]
views += [("spef", corner, f"{module}_{corner}.spef", f"{level}_{corner}.spef") for corner in corners]
views += [("sdc", name, f"{module}_{name}.sdc", f"{level}_{name}.sdc") for name in words("sdc_views")]
views += [("gds", None, f"{module}.gds", f"{level}.gds")]
kit_files = words("kit_gds")
missing = [os.path.join(source_dir, view[2]) for view in views] + kit_files
missing = [path for path in missing if not os.path.isfile(path) or os.path.getsize(path) == 0]
if not kit_files:
    stop("no kit GDS files given")
if missing:
    stop(f"missing or empty input {', '.join(missing)}")

# Remove the old hand-off views first, so that a failed run leaves none of
# them beside the new layout
os.makedirs(target_dir, exist_ok=True)
for view in views:
    path = os.path.join(target_dir, view[3])
    if os.path.exists(path):
        os.remove(path)

WORD = r"[A-Za-z0-9_$]+"
LEF_NAME = re.compile(r"^(\s*\S+\s+)(\S+)")
LIBERTY_GROUP = re.compile(r'^(\s*(library|cell)\s*\(\s*"?)([^")\s]+)("?\s*\))')
NETLIST_MODULE = re.compile(r"^(\s*module\s+)(" + WORD + r")(?=[\s(;#]|$)")
NETLIST_INSTANCE = re.compile(r"^(\s*)(" + WORD + r")(\s+\S+\s*\()")
SPEF_DESIGN = re.compile(r'^(\*DESIGN\s+"?)([^"\s]+)')
SPEF_CELL = re.compile(r"(\s\*D\s+)(\S+)")
SDC_DESIGN = re.compile(r"^(\s*current_design\s+)(" + WORD + r")")
SDC_TITLE = re.compile(r"^(#\s+)(" + WORD + r")(?=\s)")


def rename_lef(lines, found, corner):
    """MACRO, FOREIGN and the END of the macro"""
    macro = None
    pin = None
    for number, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if macro is None:
            if fields[0] != "MACRO" or len(fields) < 2:
                continue
            macro = fields[1]
        elif pin is not None:
            if fields == ["END", pin]:
                pin = None
            continue
        elif fields[0] == "PIN" and len(fields) == 2:
            pin = fields[1]
            continue
        elif fields == ["END", macro]:
            macro = None
        elif fields[0] != "FOREIGN":
            continue
        match = LEF_NAME.match(line)
        if match.group(2) in new_names:
            found[match.group(2)] += 1
            lines[number] = match.group(1) + new_names[match.group(2)] + line[match.end(2):]
    return [module]


def rename_liberty(lines, found, corner):
    """Library and cell groups"""
    library = f"{module}_{corner}"
    for number, line in enumerate(lines):
        if "library" not in line and "cell" not in line:
            continue
        match = LIBERTY_GROUP.match(line)
        if not match:
            continue
        group, name = match.group(2), match.group(3)
        if group == "library":
            if name != library:
                stop(f"the library is named {name}, not {library}")
            new = f"{level}_{corner}"
            found[f"library {name}"] += 1
        elif name in new_names:
            new = new_names[name]
            found[name] += 1
        else:
            continue
        lines[number] = match.group(1) + new + line[match.end(3):]
    return [f"library {library}", module]


def rename_netlist(lines, found, corner):
    """Module names and the cell types of instances"""
    for number, line in enumerate(lines):
        match = NETLIST_MODULE.match(line) or NETLIST_INSTANCE.match(line)
        if match and match.group(2) in new_names:
            found[match.group(2)] += 1
            lines[number] = match.group(1) + new_names[match.group(2)] + line[match.end(2):]
    return [module]


def rename_spef(lines, found, corner):
    """Design name and the cell types of instance pins"""
    for number, line in enumerate(lines):
        if line.startswith("*DESIGN"):
            match = SPEF_DESIGN.match(line)
            if match and match.group(2) in new_names:
                found[match.group(2)] += 1
                lines[number] = match.group(1) + new_names[match.group(2)] + line[match.end(2):]
        elif line.startswith("*I ") and "*D" in line:
            match = SPEF_CELL.search(line)
            if match and match.group(2) in new_names:
                found[match.group(2)] += 1
                lines[number] = line[:match.start(2)] + new_names[match.group(2)] + line[match.end(2):]
    return [module]


def rename_sdc(lines, found, corner):
    """The design that the constraints apply to, and the title line"""
    for number, line in enumerate(lines):
        match = SDC_DESIGN.match(line) or (number == 0 and SDC_TITLE.match(line))
        if match and match.group(2) in new_names:
            found[match.group(2)] += 1
            lines[number] = match.group(1) + new_names[match.group(2)] + line[match.end(2):]
    return [module]


RENAMERS = {"lef": rename_lef, "liberty": rename_liberty, "netlist": rename_netlist, "spef": rename_spef,
            "sdc": rename_sdc}


def write_text(path, lines):
    with open(path + ".new", "w", newline="", errors="surrogateescape") as handle:
        handle.writelines(lines)
    os.replace(path + ".new", path)


def shown(found):
    return ", ".join(f"{name} {count}" for name, count in sorted(found.items())) or "nothing"


# Rename the text views. The LEF goes last, because make takes it as the
# sign that every view was written.
texts = [view for view in views if view[0] != "gds"]
texts.sort(key=lambda view: view[0] == "lef")
pending = []
for kind, corner, source_name, target_name in texts:
    source = os.path.join(source_dir, source_name)
    with open(source, newline="", errors="surrogateescape") as handle:
        lines = handle.read().splitlines(keepends=True)
    found = Counter()
    required = RENAMERS[kind](lines, found, corner)
    for name in required:
        if not found[name]:
            stop(f"{source} has no {name} to rename")
    pending.append((os.path.join(target_dir, target_name), lines))
    note(f"{source_name} -> {target_name}: renamed {shown(found)}")

# Rename the GDS structures: by the map, else with the suffix unless the kit
# supplies the cell or it is an allowed empty macro
kit = set()
for path in kit_files:
    library = pya.Layout()
    library.read(path)
    kit.update(cell.name for cell in library.each_cell())
note(f"{len(kit)} kit cells in {len(kit_files)} GDS files")

source_name = f"{module}.gds"
layout = pya.Layout()
layout.read(os.path.join(source_dir, source_name))
tops = [cell.name for cell in layout.top_cells()]
if tops != [module]:
    stop(f"{source_name} has the top cells {' '.join(tops)}, not {module} alone")


def is_empty(cell):
    return cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


renames = {}
kept = Counter()
for cell in layout.each_cell():
    if cell.name in new_names:
        renames[cell.cell_index()] = new_names[cell.name]
    elif cell.name in kit:
        kept["kit cells"] += 1
    elif allowed.fullmatch(cell.name) and is_empty(cell):
        kept[f"empty {cell.name}"] += 1
    else:
        renames[cell.cell_index()] = cell.name + suffix

unmapped = [name for name in new_names if layout.cell(name) is None]
if unmapped:
    stop(f"no structure {', '.join(unmapped)} in {source_name}")

# Check that no new name meets a structure that keeps its own
final = Counter(renames.get(cell.cell_index(), cell.name) for cell in layout.each_cell())
twice = sorted(name for name, count in final.items() if count > 1)
if twice:
    stop(f"two structures would be named {', '.join(twice)}")

for index, name in renames.items():
    layout.rename_cell(index, name)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
gds_path = os.path.join(target_dir, f"{level}.gds")
layout.write(gds_path + ".new", options)
os.replace(gds_path + ".new", gds_path)
mapped = sum(1 for name in renames.values() if name in new_names.values())
note(f"{source_name} -> {level}.gds: renamed by the map {mapped}, given the suffix {suffix} {len(renames) - mapped}, "
     f"kept {shown(kept)}")

for path, lines in pending:
    write_text(path, lines)
note(f"wrote {len(views)} views of {level} in {target_dir}")
