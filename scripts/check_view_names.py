# Renamed hand-off views

import os
import re
import sys
from collections import Counter

import pya

NAME = "views"
WORD = "A-Za-z0-9_$"
TOKEN = re.compile(f"[{WORD}]+|[^{WORD}]+")
SHOWN_PER_VIEW = 3


class CannotRun(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def setting(name, required=True):
    value = globals().get(name, "")
    if required and not value:
        raise CannotRun(f"no {name} given")
    return value


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing or empty {path}")
    return path


def read_text(path):
    with open(readable(path), newline="", errors="surrogateescape") as handle:
        return handle.read()


def read_gds(path):
    layout = pya.Layout()
    try:
        layout.read(readable(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return layout


def compare_text(layout_path, renamed_path, pairs, misses):
    """Count the names that a renamed view changes, and note every other
    difference from the layout's view and every layout name left in it"""
    label = os.path.basename(renamed_path)
    theirs = os.path.basename(layout_path)
    layout_text = read_text(layout_path)
    renamed_text = read_text(renamed_path)
    layout_lines = layout_text.splitlines(keepends=True)
    renamed_lines = renamed_text.splitlines(keepends=True)
    if len(layout_lines) != len(renamed_lines):
        misses.append(f"{label} has {len(renamed_lines)} lines, {theirs} {len(layout_lines)}")
        return 0

    mapped = 0
    differing = []
    for number, (old, new) in enumerate(zip(layout_lines, renamed_lines), 1):
        if old == new:
            continue
        old_tokens = TOKEN.findall(old)
        new_tokens = TOKEN.findall(new)
        if len(old_tokens) == len(new_tokens) and all(
                a == b or pairs.get(a) == b for a, b in zip(old_tokens, new_tokens)):
            mapped += sum(1 for a, b in zip(old_tokens, new_tokens) if a != b)
        else:
            differing.append(number)
    for number in differing[:SHOWN_PER_VIEW]:
        misses.append(f"{label} line {number} differs from {theirs} beyond the names: "
                      f"{renamed_lines[number - 1].strip()[:80]!r} against {layout_lines[number - 1].strip()[:80]!r}")
    if len(differing) > SHOWN_PER_VIEW:
        misses.append(f"{label} differs from {theirs} beyond the names on {len(differing)} lines in all")

    # Find the layout names still standing in the renamed view
    pattern = re.compile(f"(?<![{WORD}])(" + "|".join(map(re.escape, sorted(pairs))) + f")(?![{WORD}])")
    left = list(pattern.finditer(renamed_text))
    for match in left[:SHOWN_PER_VIEW]:
        number = renamed_text.count("\n", 0, match.start()) + 1
        misses.append(f"{label} line {number} keeps the layout name {match.group(1)}")
    if len(left) > SHOWN_PER_VIEW:
        misses.append(f"{label} keeps a layout name {len(left)} times in all")
    if not mapped and not left:
        misses.append(f"{label} renames nothing")
    return mapped


def is_empty(layout, cell):
    return cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def contents(layout, cell, rename=None):
    """Shapes by layer and instances of one cell, the children by name"""
    shapes = {}
    for index in layout.layer_indexes():
        container = cell.shapes(index)
        if container.is_empty():
            continue
        info = layout.get_info(index)
        shapes.setdefault((info.layer, info.datatype), Counter()).update(str(shape) for shape in container.each())
    instances = Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        child = layout.cell(instance.cell_index).name
        if rename:
            child = rename.get(child, child)
        trans = array.cplx_trans if array.is_complex() else array.trans
        grid = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else ()
        properties = str(sorted(instance.properties().items())) if instance.has_prop_id() else ""
        instances[(child, str(trans), grid, properties)] += 1
    return shapes, instances


def difference(first, second, first_label, second_label):
    """The first difference between two cells' contents, or None"""
    first_shapes, first_instances = first
    second_shapes, second_instances = second
    for key in sorted(set(first_shapes) | set(second_shapes)):
        one = first_shapes.get(key, Counter())
        other = second_shapes.get(key, Counter())
        if one != other:
            return (f"layer {key[0]}/{key[1]} has {sum((one - other).values())} shapes only in {first_label} "
                    f"and {sum((other - one).values())} only in {second_label}")
    if first_instances != second_instances:
        return (f"{sum((first_instances - second_instances).values())} instances only in {first_label} "
                f"and {sum((second_instances - first_instances).values())} only in {second_label}")
    return None


def check():
    level = setting("level")
    module = setting("module")
    suffix = setting("suffix")
    layout_dir = setting("layout_views")
    renamed_dir = setting("views")
    layout_gds = setting("layout_gds")
    release_files = setting("release_gds").split()
    kit_files = setting("kit_gds").split()
    corners = setting("corners").split()
    allowed = re.compile(setting("allow_empty", False) or "(?!)")
    names = {}
    for entry in setting("names").split():
        old, _, new = entry.partition("=")
        if not old or not new or old in names:
            raise CannotRun(f"cannot read the name map entry {entry!r}")
        names[old] = new
    if names.get(module) != level:
        raise CannotRun(f"the name map does not rename {module} to {level}")
    misses = []

    # A level named as its module keeps the layout's views and names, and
    # only its GDS is held against the release's
    renames = module != level
    if not renames and any(old != new for old, new in names.items()):
        raise CannotRun(f"{level} keeps its module's name, but the name map renames: {setting('names')}")
    if not renames:
        say(f"{level} is its module's name: its views are the layout's own, and no name is mapped")

    # Compare the text views with the layout's, name for name
    views = [(f"{module}.lef", f"{level}.lef", {}), (f"{module}.v", f"{level}.v", {})]
    for corner in corners:
        views.append((f"{module}_{corner}.lib", f"{level}_{corner}.lib", {f"{module}_{corner}": f"{level}_{corner}"}))
        views.append((f"{module}_{corner}.spef", f"{level}_{corner}.spef", {}))
    for name in setting("sdc_views").split():
        views.append((f"{module}_{name}.sdc", f"{level}_{name}.sdc", {}))
    if not renames:
        views = []
    for layout_name, renamed_name, extra in views:
        before = len(misses)
        mapped = compare_text(os.path.join(layout_dir, layout_name), os.path.join(renamed_dir, renamed_name),
                              {**names, **extra}, misses)
        verdict = "equal" if len(misses) == before else "MISS"
        say(f"{renamed_name} against {layout_name}: names mapped back {mapped}, {verdict}")

    # Map every structure of the renamed GDS back to the layout's name
    gds_label = f"{level}.gds"
    layout_label = os.path.basename(layout_gds)
    renamed = read_gds(os.path.join(renamed_dir, gds_label))
    signed = read_gds(layout_gds)
    kit = set()
    for path in kit_files:
        kit.update(cell.name for cell in read_gds(path).each_cell())
    say(f"{gds_label}: {renamed.cells()} structures, {layout_label} {signed.cells()}, {len(kit)} kit cells")
    tops = [cell.name for cell in renamed.top_cells()]
    if tops != [level]:
        misses.append(f"{gds_label} has the top cells {' '.join(tops)}, not {level} alone")

    inverse = {new: old for old, new in names.items()}
    back = {}
    kept = []
    for cell in renamed.each_cell():
        name = cell.name
        if name in inverse:
            back[name] = inverse[name]
        elif name in kit or (allowed.fullmatch(name) and is_empty(renamed, cell)) or not renames:
            back[name] = name
        elif name.endswith(suffix) and len(name) > len(suffix):
            back[name] = name[:-len(suffix)]
            if back[name] in kit:
                misses.append(f"{gds_label}: kit cell {back[name]} is renamed {name}")
        else:
            back[name] = name
            kept.append(name)
    if kept:
        misses.append(f"{gds_label}: {len(kept)} structures keep their layout names, though the kit supplies none "
                      f"of them: {' '.join(sorted(kept))}")
    for name, count in Counter(back.values()).items():
        if count > 1:
            misses.append(f"{gds_label}: {count} structures map back to {name}")

    # Compare each structure with its counterpart in the signed-off GDS
    signed_names = {cell.name for cell in signed.each_cell()}
    for name in sorted(signed_names - set(back.values())):
        misses.append(f"{gds_label} lacks structure {name} of {layout_label}")
    compared = 0
    differ = 0
    for cell in renamed.each_cell():
        name = back[cell.name]
        if name not in signed_names:
            misses.append(f"{gds_label}: structure {cell.name} has no {name} in {layout_label}")
            continue
        compared += 1
        found = difference(contents(renamed, cell, back), contents(signed, signed.cell(name)), gds_label, layout_label)
        if found:
            differ += 1
            misses.append(f"{gds_label}: structure {cell.name} differs from {name} of {layout_label}: {found}")
    say(f"{gds_label} against {layout_label}: {compared} cells compared, {differ} differ")

    # Compare every name that the release's GDS shares, as merged on one die
    shared = {}
    collisions = set()
    for path in release_files:
        release_label = os.path.basename(path)
        release = read_gds(path)
        here = 0
        for cell in renamed.each_cell():
            theirs = release.cell(cell.name)
            if theirs is None:
                continue
            here += 1
            if cell.name in kit:
                shared[cell.name] = "kit"
            elif allowed.fullmatch(cell.name) and is_empty(renamed, cell):
                shared[cell.name] = "empty"
            else:
                shared[cell.name] = "other"
            found = difference(contents(renamed, cell), contents(release, theirs), gds_label, release_label)
            if found:
                collisions.add(cell.name)
                misses.append(f"{gds_label}: structure {cell.name} shares its name with the release's "
                              f"{release_label} and differs: {found}")
        say(f"{gds_label} against the release's {release_label}: {here} of its {release.cells()} names shared")
    others = sorted(name for name, kind in shared.items() if kind == "other")
    if others:
        say(f"names shared outside the kit: {' '.join(others)}")
    kinds = Counter(shared.values())
    sharing = (f"{len(shared)} names shared with the release's GDS (kit cells {kinds['kit']}, "
               f"empty macros {kinds['empty']}, others {kinds['other']})")
    say(f"{gds_label}: {sharing}, {len(collisions)} differ")

    # Give the verdict
    for text in misses:
        say(f"  MISS {text}")
    summary = (f"{len(views)} text views equal to the layout's once the names are mapped back, {compared} GDS "
               f"cells equal to {layout_label}, {sharing}")
    if not renames:
        summary = f"{compared} GDS cells equal to {layout_label}, {sharing}"
    if misses:
        say(f"MISS {level}: {len(misses)} missed, first: {misses[0]}")
        return 1
    say(f"PASS {level}: {summary}, every one equal")
    return 0


try:
    status = check()
except CannotRun as error:
    say(f"cannot run: {error}")
    status = 2
sys.exit(status)
