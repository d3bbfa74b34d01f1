# GDS stream

import re
import sys

import pya


def note(text):
    print(f"stream: {text}", flush=True)


def words(name):
    return globals().get(name, "").split()


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())


# Read the DEF through the platform's technology, whose layer map it keeps.
# The LEF files are given in full, because the technology's own LEF paths
# count from the DEF's folder and would lose the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = words("lef_files")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    note(f"no cell {design} in {def_file}")
    sys.exit(1)
note(f"read {def_file}, {layout.cells()} cells")

# Empty the cells that stand for LEF macros, keeping the vias, so that each
# takes its layout from a GDS file below
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Load the layouts, blocks first, so that a block's own GDS gives its cell
sources = []
for path in words("gds_files"):
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        note(f"{path} has a database unit of {source.dbu}, the DEF {layout.dbu}")
        sys.exit(1)
    sources.append((path, source))
    note(f"loaded {path}, {source.cells()} cells")

filled = set()
mapped = {}


def is_laid_out(cell):
    return cell.cell_index() in filled or shape_count(cell) > 0 or cell.child_cells() > 0


def find_source(name):
    for path, source in sources:
        cell = source.cell(name)
        if cell is not None and (shape_count(cell) > 0 or cell.child_cells() > 0):
            return source, cell
    return None, None


def target_of(source, child):
    """The layout's cell for a source's child cell, decided once: the cell
    of that name where it is empty or alike, else a new one"""
    key = (id(source), child.cell_index())
    if key in mapped:
        return mapped[key]
    here = layout.cell(child.name)
    if here is None:
        here = layout.create_cell(child.name)
    elif is_laid_out(here) and here.cell_index() not in filled and here.bbox() != child.bbox():
        here = layout.create_cell(f"{design}_{child.name}")
    if not is_laid_out(here):
        fill(here, source, child)
    mapped[key] = here
    return here


def fill(target, source, cell):
    """Copy a cell's shapes and instances into an empty cell of the layout"""
    filled.add(target.cell_index())
    for layer in source.layer_indexes():
        if not cell.shapes(layer).is_empty():
            target.shapes(layout.layer(source.get_info(layer))).insert(cell.shapes(layer))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_of(source, source.cell(instance.cell_index)).cell_index()
        target.insert(array)


for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA_") or index in filled:
        continue
    source, origin = find_source(cell.name)
    if source is not None:
        fill(cell, source, origin)

# Count the cells still empty, which have no layout anywhere, unless a pattern excuses them
allowed = re.compile(globals().get("allow_empty", "")) if globals().get("allow_empty") else None
errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if shape_count(cell) > 0 or cell.child_cells() > 0:
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        note(f"{cell.name} has no layout; left empty, as allowed")
    else:
        note(f"{cell.name} has no layout")
        errors += 1

# Write the top cell's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
# Leave the header's time stamps out, so that a rerun writes the same file
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
result.write(out_file, saving)
note(f"wrote {out_file}, {result.cells()} cells, {errors} without layout")
sys.exit(1 if errors else 0)
