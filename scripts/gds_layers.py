import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as kdb

TILE_UM = 50.0
LISTED_INSTANCES = 20


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# layer names from the kit's layer properties, then from the LEF/DEF layer map of its technology
def read_layer_names(platform_dir):
    names = {}
    properties_files = sorted(glob.glob(os.path.join(platform_dir, "KLayout", "*.lyp")))
    technology_files = sorted(glob.glob(os.path.join(platform_dir, "KLayout", "*.lyt")))
    if not properties_files:
        fail(f"no layer properties file (.lyp) in {platform_dir}/KLayout")
    try:
        for entry in ElementTree.parse(properties_files[0]).iter("properties"):
            match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if match and name:
                names.setdefault((int(match[1]), int(match[2])), name)
        for technology_file in technology_files:
            layer_map = ElementTree.parse(technology_file).findtext(".//lefdef/layer-map") or ""
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map):
                names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map: {error}")
    if not names:
        fail(f"no layer names found in {properties_files[0]}")
    return names


# metal and via layers with their drawing, pin and label datatypes
def is_wiring(name):
    match = re.fullmatch(r"([MV]\d+)(?:\s+(\w+)|\.(\w+))?", name or "")
    if match is None:
        return False
    purpose = (match[2] or match[3] or "drawing").lower()
    return purpose in ("drawing", "pin", "label")


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layer_map(layout):
    numbers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers[(info.layer, info.datatype)] = index
    return numbers


# how often each cell is placed under the top, arrays expanded
def placements(layout, top):
    counts = Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if counts[cell_index] == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] += counts[cell_index] * instance.size()
    return counts


def shape_count(layout, counts, layer_index):
    if layer_index is None:
        return 0
    return sum(count * layout.cell(cell_index).shapes(layer_index).size()
               for cell_index, count in counts.items())


def texts(layout, top, counts, layer_index):
    found = Counter()
    if layer_index is None:
        return found
    if not any(any(True for _ in layout.cell(cell_index).shapes(layer_index).each(kdb.Shapes.STexts))
               for cell_index in counts):
        return found
    iterator = top.begin_shapes_rec(layer_index)
    iterator.shape_flags = kdb.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().dtext.transformed(iterator.dtrans())
        found[(text.string, round(text.x, 4), round(text.y, 4))] += 1
        iterator.next()
    return found


def xor(base, changed, layer_base, layer_changed, threads, label):
    processor = kdb.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    for name, (layout, top), layer_index in (("a", base, layer_base), ("b", changed, layer_changed)):
        if layer_index is None:
            processor.input(name, kdb.Region())
        else:
            processor.input(name, top.begin_shapes_rec(layer_index), kdb.ICplxTrans(layout.dbu / processor.dbu))
    difference = kdb.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, a ^ b)")
    processor.execute(f"xor {label}")
    return difference


# cells holding nothing but metal and via shapes, which the layer comparison covers
def wiring_cells(layout, names):
    numbers = layer_map(layout)
    wiring = set()
    for cell in layout.each_cell():
        used = [number for number, index in numbers.items() if not cell.bbox(index).empty()]
        if used and all(is_wiring(names.get(number)) for number in used):
            wiring.add(cell.name)
    return wiring


def instance_key(instance, cell_names):
    key = (cell_names[instance.cell_index], str(instance.dcplx_trans))
    if instance.is_regular_array():
        key += (str(instance.da), str(instance.db), instance.na, instance.nb)
    return key


def instance_list(layout, top, skipped):
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    keys = Counter()
    total = 0
    for instance in top.each_inst():
        total += 1
        if cell_names[instance.cell_index] not in skipped:
            keys[instance_key(instance, cell_names)] += 1
    return keys, total


def instance_names(layout, top, wanted):
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    found = {}
    for instance in top.each_inst():
        key = instance_key(instance, cell_names)
        if key in wanted:
            values = [str(value) for _, value in layout.properties(instance.prop_id)] if instance.prop_id else []
            found.setdefault(key, []).append(values[0] if values else "")
    return found


def describe(key, name):
    where = f"at {key[1]}" + (f" in a {key[4]} x {key[5]} array" if len(key) > 2 else "")
    return f"instance {name or '(unnamed)'} of {key[0]} {where}"


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files of one macro layer by layer")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("top")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    names = read_layer_names(platform_dir)
    base = load(arguments.base, arguments.top)
    changed = load(arguments.changed, arguments.top)
    failures = []

    # top cells
    for path, (layout, _) in ((arguments.base, base), (arguments.changed, changed)):
        tops = sorted(cell.name for cell in layout.top_cells())
        print(f"{path}: database unit {layout.dbu} um, top cells {' '.join(tops)}")
    base_tops = sorted(cell.name for cell in base[0].top_cells())
    changed_tops = sorted(cell.name for cell in changed[0].top_cells())
    if base_tops != changed_tops:
        failures.append(f"top cells differ: {' '.join(base_tops)} against {' '.join(changed_tops)}")

    # layers
    base_layers = layer_map(base[0])
    changed_layers = layer_map(changed[0])
    base_counts = placements(*base)
    changed_counts = placements(*changed)
    differing = []
    print(f"{'layer':<16} {'number':>8} {'base shapes':>12} {'changed shapes':>15}  result")
    for number in sorted(set(base_layers) | set(changed_layers)):
        name = names.get(number, "unnamed")
        label = f"{name} {number[0]}/{number[1]}"
        try:
            base_index = base_layers.get(number)
            changed_index = changed_layers.get(number)
            base_shapes = shape_count(base[0], base_counts, base_index)
            changed_shapes = shape_count(changed[0], changed_counts, changed_index)
            difference = xor(base, changed, base_index, changed_index, arguments.threads, label)
            base_texts = texts(*base, base_counts, base_index)
            changed_texts = texts(*changed, changed_counts, changed_index)
        except RuntimeError as error:
            print(f"{name:<16} {number[0]:>4}/{number[1]:<3}  cannot be compared: {error}")
            failures.append(f"layer {label} cannot be compared")
            continue

        notes = []
        if not difference.is_empty():
            dbu = base[0].dbu
            box = difference.bbox()
            polygons = difference.count()
            notes.append(f"{difference.area() * dbu * dbu:.4f} um2 in {polygons} polygon{'s' if polygons > 1 else ''}"
                         f" within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        if base_texts != changed_texts:
            notes.append(f"{sum((base_texts - changed_texts).values())} labels removed,"
                         f" {sum((changed_texts - base_texts).values())} added")
        if base_shapes != changed_shapes:
            notes.append(f"{changed_shapes - base_shapes:+d} shapes")
        result = f"differs: {', '.join(notes)}" if notes else "equal"
        print(f"{name:<16} {number[0]:>4}/{number[1]:<3} {base_shapes:>12} {changed_shapes:>15}  {result}", flush=True)
        if notes:
            differing.append(label)
            if not is_wiring(name):
                failures.append(f"base layer {label} differs")

    # instances of the top cell, wiring cells left to the layer comparison
    base_wiring = wiring_cells(base[0], names)
    changed_wiring = wiring_cells(changed[0], names)
    base_cells = {cell.name for cell in base[0].each_cell()}
    changed_cells = {cell.name for cell in changed[0].each_cell()}
    skipped = (base_wiring & changed_wiring) | (base_wiring - changed_cells) | (changed_wiring - base_cells)
    base_instances, base_total = instance_list(*base, skipped)
    changed_instances, changed_total = instance_list(*changed, skipped)
    removed = base_instances - changed_instances
    added = changed_instances - base_instances
    print(f"instances of {arguments.top}: {base_total} in base and {changed_total} in changed, of which"
          f" {sum(base_instances.values())} and {sum(changed_instances.values())} are cells;"
          f" {sum(removed.values())} cells only in base, {sum(added.values())} only in changed")
    if removed or added:
        base_names = instance_names(*base, set(removed))
        changed_names = instance_names(*changed, set(added))
        lines = [f"FAIL: {describe(key, name)} is only in base"
                 for key, count in removed.items() for name in (base_names.get(key) or [""])[:count]]
        lines += [f"FAIL: {describe(key, name)} is only in changed"
                  for key, count in added.items() for name in (changed_names.get(key) or [""])[:count]]
        for line in lines[:LISTED_INSTANCES]:
            print(line)
        if len(lines) > LISTED_INSTANCES:
            print(f"... {len(lines) - LISTED_INSTANCES} more instance lines")
        failures.append(f"{sum(removed.values()) + sum(added.values())} cell instances differ")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"compared in {time.time() - start:.0f} s")
    print(f"differing layers: {', '.join(differing) if differing else 'none'}")
    if failures:
        print("gds comparison FAILED: a base layer, a cell instance or the top cells differ")
        sys.exit(1)
    print("gds comparison passed: no base layer and no cell instance differs")


if __name__ == "__main__":
    main()
