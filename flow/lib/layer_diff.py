# Layer-by-layer comparison of a base GDS and its metal revision.
#
# Every cell other than a via cell must have the same layout in both, and the
# top cell must place the same cells at the same places: those are the base
# layers, and any difference fails. The top cell's own shapes and its vias
# make the wiring, compared layer by layer; each layer whose wiring differs
# is a mask that the revision changes.
#
# Environment: LAYERS_BASE, LAYERS_REVISION (GDS files), LAYERS_NAMES (the
# kit's layer properties, for layer names), LAYERS_OUT (the table written).
# Run as: klayout -zz -r flow/lib/layer_diff.py
import collections
import os
import re
import sys

import klayout.db as db

VIA_CELL = re.compile(os.environ.get("LAYERS_VIA_CELLS", r"VIA_.*|via\d*_.*|.*_VIA\d*"))


def fail(message):
    print(f"layer diff: FAIL: {message}")
    sys.exit(1)


def layer_names(path):
    """(layer, datatype) to 'Layer.purpose' from the kit's layer properties."""
    names = {}
    with open(path) as stream:
        text = stream.read()
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", text):
        names[(int(layer), int(datatype))] = name
        names.setdefault(int(layer), name.split(".")[0])
    if not names:
        fail(f"no layer names in {path}")
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def cell_signature(layout, cell, layers):
    """Shapes of each layer and the instances of a cell, in a comparable form."""
    shapes = {}
    for key, index in layers.items():
        region = db.Region(cell.shapes(index))
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text())
        if not region.is_empty() or texts:
            shapes[key] = (region, texts)
    instances = collections.Counter()
    for instance in cell.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())] += 1
    return shapes, instances


def wiring(layout, top, layers, via_cells):
    """The top cell's own shapes and its via cells', flat, layer by layer."""
    regions = {}
    for key, index in layers.items():
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_all_cells()
        iterator.select_cells([top.cell_index()] + via_cells)
        region = db.Region(iterator)
        region.merge()
        texts = collections.Counter()
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_all_cells()
        iterator.select_cells([top.cell_index()] + via_cells)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts[str(text)] += 1
            iterator.next()
        regions[key] = (region, texts)
    return regions


def main():
    base_path = os.environ["LAYERS_BASE"]
    revision_path = os.environ["LAYERS_REVISION"]
    names = layer_names(os.environ["LAYERS_NAMES"])
    base, base_top = read(base_path)
    revision, revision_top = read(revision_path)
    if base_top.name != revision_top.name:
        fail(f"top cells differ: {base_top.name} and {revision_top.name}")

    base_layers = layer_index(base)
    revision_layers = layer_index(revision)
    keys = sorted(set(base_layers) | set(revision_layers))
    for layout, layers in ((base, base_layers), (revision, revision_layers)):
        for key in keys:
            if key not in layers:
                layers[key] = layout.layer(key[0], key[1])

    # Base layers: every cell but the vias, and the top's placements
    problems = []
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    revision_cells = {cell.name: cell for cell in revision.each_cell()
                      if cell.cell_index() != revision_top.cell_index()}
    for name in sorted(set(base_cells) ^ set(revision_cells)):
        if not VIA_CELL.fullmatch(name):
            where = "base" if name in base_cells else "revision"
            problems.append(f"cell {name} is only in the {where}")
    compared = 0
    for name in sorted(set(base_cells) & set(revision_cells)):
        if VIA_CELL.fullmatch(name):
            continue
        base_shapes, base_instances = cell_signature(base, base_cells[name], base_layers)
        revision_shapes, revision_instances = cell_signature(revision, revision_cells[name], revision_layers)
        compared += 1
        if base_instances != revision_instances:
            problems.append(f"cell {name} places other cells")
        for key in sorted(set(base_shapes) | set(revision_shapes)):
            empty = (db.Region(), [])
            (region_a, texts_a), (region_b, texts_b) = base_shapes.get(key, empty), revision_shapes.get(key, empty)
            if not (region_a ^ region_b).is_empty() or texts_a != texts_b:
                problems.append(f"cell {name} differs on layer {key[0]}/{key[1]}")

    def placements(layout, top):
        counter = collections.Counter()
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if not VIA_CELL.fullmatch(name):
                counter[(name, str(instance.cplx_trans))] += instance.size()
        return counter

    base_places = placements(base, base_top)
    revision_places = placements(revision, revision_top)
    moved = (base_places - revision_places) + (revision_places - base_places)
    if moved:
        shown = ", ".join(f"{name} at {trans}" for name, trans in sorted(moved)[:5])
        problems.append(f"{sum(moved.values())} cell placements differ ({shown})")
    print(f"layer diff: {compared} cells compared, {sum(base_places.values())} placements in the base, "
          f"{sum(revision_places.values())} in the revision")

    # Wiring, layer by layer
    base_vias = [cell.cell_index() for cell in base.each_cell() if VIA_CELL.fullmatch(cell.name)]
    revision_vias = [cell.cell_index() for cell in revision.each_cell() if VIA_CELL.fullmatch(cell.name)]
    base_wiring = wiring(base, base_top, base_layers, base_vias)
    revision_wiring = wiring(revision, revision_top, revision_layers, revision_vias)
    rows = []
    changed_masks = []
    for key in keys:
        region_a, texts_a = base_wiring[key]
        region_b, texts_b = revision_wiring[key]
        if region_a.is_empty() and region_b.is_empty() and not texts_a and not texts_b:
            continue
        added = region_b - region_a
        removed = region_a - region_b
        texts = texts_a != texts_b
        changed = not added.is_empty() or not removed.is_empty()
        name = names.get(key, f"{names.get(key[0], 'layer')} {key[0]}/{key[1]}")
        rows.append((key, name, region_a.area(), region_b.area(), added.area(), removed.area(), texts, changed))
        if changed:
            mask = names.get(key[0], f"layer {key[0]}")
            if mask not in changed_masks:
                changed_masks.append(mask)

    dbu = base.dbu
    lines = [f"# Layer-by-layer comparison of {base_path} and {revision_path}",
             f"# Generated by flow/lib/layer_diff.py. Areas in um2 of the top cell's own wiring and vias;",
             f"# every other cell and every placement is the same in both.",
             "layer\tdatatype\tname\tbase_um2\trevision_um2\tadded_um2\tremoved_um2\ttexts_differ\tchanged"]
    for key, name, area_a, area_b, area_added, area_removed, texts, changed in rows:
        lines.append(f"{key[0]}\t{key[1]}\t{name}\t{area_a * dbu * dbu:.3f}\t{area_b * dbu * dbu:.3f}\t"
                     f"{area_added * dbu * dbu:.3f}\t{area_removed * dbu * dbu:.3f}\t"
                     f"{'yes' if texts else 'no'}\t{'yes' if changed else 'no'}")
    summary = (f"layer diff: {len(changed_masks)} mask layers changed: {' '.join(changed_masks)}"
               if changed_masks else "layer diff: no mask layer changed")
    lines.append(f"# {summary}")
    with open(os.environ["LAYERS_OUT"], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[3:-1]:
        print(line)
    if problems:
        for problem in problems[:20]:
            print(f"layer diff: {problem}")
        fail(f"{len(problems)} differences in the base layers")
    print(summary)
    print("layer diff: PASS, the base layers are unchanged")


main()
