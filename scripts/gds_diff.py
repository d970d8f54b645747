#!/usr/bin/env python3
# ============================================================================
# gds_diff.py : layer by layer XOR of two GDS files and the metal-only rule
# ============================================================================

import argparse
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

TILE_UM = 25.0
LISTED_BOXES = 40
LISTED_INSTANCES = 20
WIRING = re.compile(r"^[MV]\d+(?![0-9A-Za-z])", re.I)


class DiffError(Exception):
    pass


# ------------------------------------------------------------------ layer names
def technology_names(path):
    technology = db.Technology()
    technology.load(str(path))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    names = defaultdict(list)
    for line in lefdef.layer_map.to_string().splitlines():
        if match := re.fullmatch(r"\s*'?([^':]+?)\s*:\s*(\d+)/(\d+)'?\s*", line):
            names[int(match.group(2)), int(match.group(3))].append(match.group(1))

    # The LEF/DEF reader numbers the layers it makes itself (placement blockages,
    # regions) on its own, after the technology LEF and in the order it needs
    # them, so the map does not name them. Small DEFs read with the same
    # technology show which numbers they take in a GDS streamed from DEF.
    for key, name in reader_layers(technology, path).items():
        if name not in names[key]:
            names[key].append(name)

    properties = technology.layer_properties_file
    if properties:
        properties_path = Path(path).parent / properties
        if properties_path.is_file():
            for key, name in property_names(properties_path).items():
                names[key].append(name)
    return names


def reader_layers(technology, path):
    settings = technology.load_layout_options
    lefdef = settings.lefdef_config
    produced = {lefdef.placement_blockage_layer, lefdef.region_layer}
    units = round(1 / lefdef.dbu)
    lef_files = [found for name in lefdef.lef_files if (found := find_upward(Path(path).parent, name))]
    pieces = {
        "placement": "BLOCKAGES 1 ;\n - PLACEMENT RECT ( 0 0 ) ( 100 100 ) ;\nEND BLOCKAGES\n",
        "region": "REGIONS 1 ;\n - probe ( 0 0 ) ( 100 100 ) + TYPE FENCE ;\nEND REGIONS\n",
    }
    cases = [[kind] for kind in pieces] + [list(pieces)]
    found = defaultdict(set)
    with tempfile.TemporaryDirectory() as folder:
        for number, kinds in enumerate(cases):
            probe = Path(folder) / f"probe{number}.def"
            probe.write_text(f"VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS {units} ;\n"
                            "DIEAREA ( 0 0 ) ( 1000 1000 ) ;\n" + "".join(pieces[kind] for kind in kinds) +
                            "END DESIGN\n")
            options = technology.load_layout_options
            config = options.lefdef_config
            config.lef_files = lef_files
            config.read_lef_with_def = False
            layout = db.Layout()
            layout.read(str(probe), options)
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.name in produced and info.layer >= 0:
                    found[info.layer, info.datatype].add(info.name)
    return {key: " or ".join(sorted(each)) for key, each in found.items()}


def find_upward(folder, name):
    # The technology's LEF paths count from the flow's folder, somewhere above
    # the technology file, rather than from the technology file itself
    if Path(name).is_absolute():
        return name if Path(name).is_file() else None
    for parent in [folder, *folder.resolve().parents]:
        if (parent / name).is_file():
            return str((parent / name).resolve())
    return None


def property_names(path):
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        source = properties.findtext("source") or ""
        name = (properties.findtext("name") or "").strip()
        if match := re.match(r"(\d+)/(\d+)", source):
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", name)
            if name:
                names[int(match.group(1)), int(match.group(2))] = name
    return names


def layermap_names(path):
    names = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and not line.lstrip().startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            names[int(fields[2]), int(fields[3])].append(f"{fields[0]} {fields[1]}")
    return names


def read_names(paths):
    names = defaultdict(list)
    for path in paths:
        if not Path(path).is_file():
            raise DiffError(f"layer map {path} not found")
        if path.endswith(".lyt"):
            found = technology_names(path)
        elif path.endswith(".lyp"):
            found = {key: [name] for key, name in property_names(path).items()}
        else:
            found = layermap_names(path)
        for key, each in found.items():
            names[key] += [name for name in each if name not in names[key]]
    return names


def is_wiring(names):
    return any(WIRING.match(name) for name in names)


def layer_kind(names):
    kinds = {WIRING.match(name).group(0)[0].upper() for name in names if WIRING.match(name)}
    return {"M": "metal", "V": "via"}.get("".join(sorted(kinds)), "metal" if kinds else "base")


# ------------------------------------------------------------------ layouts
def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DiffError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise DiffError(f"{path} has no cell {top_name}")
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flat_counts(layout, top):
    placed = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index]:
            for instance in layout.cell(index).each_inst():
                placed[instance.cell_index] += placed[index] * instance.size()
    shapes, texts = Counter(), Counter()
    for index, copies in placed.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            key = info.layer, info.datatype
            total = cell.shapes(layer).size()
            if total:
                labels = sum(1 for _ in cell.shapes(layer).each(db.Shapes.STexts))
                shapes[key] += copies * (total - labels)
                texts[key] += copies * labels
    return shapes, texts


# ------------------------------------------------------------------ XOR
def xor_layers(old, new, keys, threads, tile_um):
    old_layout, old_top = old
    new_layout, new_top = new
    old_index, new_index = layer_keys(old_layout), layer_keys(new_layout)
    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    results, script = {}, []
    for number, key in enumerate(keys):
        for prefix, index, top in (("a", old_index.get(key), old_top), ("b", new_index.get(key), new_top)):
            processor.input(f"{prefix}{number}", top.begin_shapes_rec(index) if index is not None else db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")
    return {key: region.merged() for key, region in results.items()}


def text_differences(old, new, key):
    found = []
    for layout, top in (old, new):
        index = layer_keys(layout).get(key)
        texts = Counter()
        if index is not None:
            for text in db.Texts(top.begin_shapes_rec(index)).each():
                texts[text.string, text.x, text.y] += 1
        found.append(texts)
    return list(((found[0] - found[1]) + (found[1] - found[0])).elements())


def merged_boxes(region):
    boxes = db.Region([polygon.bbox() for polygon in region.each()])
    while True:
        merged = db.Region([polygon.bbox() for polygon in boxes.merged().each()])
        if merged.count() == boxes.count():
            return sorted((box.bbox() for box in merged.each()), key=lambda box: (box.left, box.bottom))
        boxes = merged


# ------------------------------------------------------------------ instances
def base_cells(layout, names):
    drawn = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        base = any(not cell.shapes(layer).is_empty() and not is_wiring(names.get(
            (layout.get_info(layer).layer, layout.get_info(layer).datatype), []))
            for layer in layout.layer_indexes())
        drawn[cell.name] = base or any(drawn[layout.cell(child).name] for child in cell.each_child_cell())
    return drawn


def placements(top):
    named, unnamed = {}, Counter()
    for instance in top.each_inst():
        array = (str(instance.da), str(instance.db), instance.na, instance.nb) if instance.is_regular_array() else None
        place = instance.cell.name, str(instance.dcplx_trans), array
        name = instance.property(1)
        if name is None:
            unnamed[place] += 1
        else:
            named[str(name)] = place
    return named, unnamed


def cell_content(layout, cell):
    content = {}
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            info = layout.get_info(layer)
            content[info.layer, info.datatype] = sorted(str(shape) for shape in cell.shapes(layer).each())
    content["instances"] = sorted(f"{instance.cell.name} {instance.cell_inst}" for instance in cell.each_inst())
    return content


def compare_instances(old, new, names):
    (old_layout, old_top), (new_layout, new_top) = old, new
    old_base, new_base = base_cells(old_layout, names), base_cells(new_layout, names)
    base = {name: old_base.get(name, False) or new_base.get(name, False) for name in old_base.keys() | new_base.keys()}
    old_named, old_unnamed = placements(old_top)
    new_named, new_unnamed = placements(new_top)

    changes = []
    for name in sorted(old_named.keys() | new_named.keys()):
        before, after = old_named.get(name), new_named.get(name)
        if before == after:
            continue
        if before is None:
            what = f"added {after[0]} at {after[1]}"
        elif after is None:
            what = f"removed {before[0]} at {before[1]}"
        elif before[0] != after[0]:
            what = f"master {before[0]} became {after[0]}"
        else:
            what = f"moved from {before[1]} to {after[1]}"
        cells = {place[0] for place in (before, after) if place}
        changes.append((any(base.get(cell, True) for cell in cells), f"{name}: {what}"))
    for place, number in (old_unnamed - new_unnamed).items():
        changes += [(base.get(place[0], True), f"unnamed {place[0]} at {place[1]}: removed")] * number
    for place, number in (new_unnamed - old_unnamed).items():
        changes += [(base.get(place[0], True), f"unnamed {place[0]} at {place[1]}: added")] * number

    # Cell definitions other than the top, compared shape by shape
    old_cells = {cell.name for cell in old_layout.each_cell()} - {old_top.name}
    new_cells = {cell.name for cell in new_layout.each_cell()} - {new_top.name}
    definitions = []
    for name in sorted(old_cells ^ new_cells):
        definitions.append((base.get(name, True), f"cell {name} only in {'old' if name in old_cells else 'new'}"))
    for name in sorted(old_cells & new_cells):
        before = cell_content(old_layout, old_layout.cell(name))
        after = cell_content(new_layout, new_layout.cell(name))
        if before != after:
            parts = [key if isinstance(key, str) else f"{key[0]}/{key[1]}"
                     for key in before.keys() | after.keys() if before.get(key) != after.get(key)]
            definitions.append((base.get(name, True), f"cell {name} drawn differently on {', '.join(sorted(parts))}"))
    counts = (len(old_named) + sum(old_unnamed.values()), len(new_named) + sum(new_unnamed.values()))
    return counts, changes, definitions


# ------------------------------------------------------------------ report
def um(value, dbu):
    return f"{value * dbu:.4f}"


def count(number, word, plural=None):
    return f"{number} {word if number == 1 else plural or word + 's'}"


def box_text(box, dbu):
    return f"({um(box.left, dbu)}, {um(box.bottom, dbu)}) - ({um(box.right, dbu)}, {um(box.top, dbu)})"


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files; fails when a layer "
                                     "other than a metal or via differs.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", action="append", required=True,
                        help="KLayout technology (.lyt), layer properties (.lyp) or stream layer map; may repeat")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--boxes", type=Path, help="write the merged difference boxes here, one a line, in um")
    parser.add_argument("--instances", action="store_true",
                        help="also compare the top cell's instances and the cell definitions")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=TILE_UM)
    args = parser.parse_args()

    lines = []

    def say(text, show=False):
        lines.append(text)
        if show:
            print(text)

    def finish(verdict, status):
        say(verdict, True)
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
        return status

    # A boxes file left from an earlier run must not outlive a failed one
    if args.boxes:
        args.boxes.unlink(missing_ok=True)

    start = time.monotonic()
    try:
        names = read_names(args.layers)
        old = load(args.old, args.top)
        new = load(args.new, args.top)
    except (DiffError, OSError, RuntimeError, ElementTree.ParseError) as error:
        return finish(f"verdict: FAIL, {error}", 1)
    dbu = old[0].dbu
    if abs(new[0].dbu - dbu) > 1e-12:
        return finish(f"verdict: FAIL, database units differ: {dbu} in old, {new[0].dbu} in new", 1)
    read_seconds = time.monotonic() - start

    say(f"old: {args.old}")
    say(f"new: {args.new}")
    say(f"top: {args.top}, database unit {dbu} um")
    keys = sorted(layer_keys(old[0]).keys() | layer_keys(new[0]).keys())
    unnamed = [key for key in keys if not names.get(key)]
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        return finish(f"verdict: FAIL, no name in {', '.join(args.layers)} for layer {listed}", 1)

    # XOR and texts
    started = time.monotonic()
    differences = xor_layers(old, new, keys, args.jobs, args.tile_um)
    xor_seconds = time.monotonic() - started
    old_shapes, old_texts = flat_counts(*old)
    new_shapes, new_texts = flat_counts(*new)
    changed_texts = {key: text_differences(old, new, key) for key in keys if old_texts[key] or new_texts[key]}

    # Layer table
    say("")
    say(f"{'layer':<8} {'name':<30} {'kind':<6} {'old shapes':>10} {'new shapes':>10} {'old texts':>9} "
        f"{'new texts':>9} {'XOR um2':>12} {'boxes':>6}")
    changed, base_changed, box_lines, details = [], [], [], []
    for key in keys:
        label = f"{key[0]}/{key[1]}"
        name = names[key][0] + "".join(f" ({other})" for other in names[key][1:])
        kind = layer_kind(names[key])
        region = differences[key]
        texts = changed_texts.get(key, [])
        boxes = merged_boxes(region + db.Region([db.Box(x, y, x, y).enlarged(1, 1) for _, x, y in texts]))
        area = region.area() * dbu * dbu
        counts_differ = old_shapes[key] != new_shapes[key] or old_texts[key] != new_texts[key]
        say(f"{label:<8} {name[:30]:<30} {kind:<6} {old_shapes[key]:>10} {new_shapes[key]:>10} {old_texts[key]:>9} "
            f"{new_texts[key]:>9} {area:>12.4f} {len(boxes):>6}")
        if not boxes and not counts_differ:
            continue

        changed.append(key)
        if kind == "base":
            base_changed.append(key)
        extent = box_text(region.bbox() + db.Region(boxes).bbox(), dbu) if boxes else "no area"
        print(f"differs: {label} {name}, {kind}: {old_shapes[key]} -> {new_shapes[key]} shapes, "
              f"{count(len(texts), 'text')} changed, XOR {area:.4f} um2 in {count(len(boxes), 'box', 'boxes')} "
              f"within {extent}")
        details.append(f"{label} {name}, {kind}: XOR {area:.4f} um2, {count(len(texts), 'text')} changed, "
                       f"{count(len(boxes), 'box', 'boxes')}")
        details += [f"  {box_text(box, dbu)}" for box in boxes[:LISTED_BOXES]]
        if len(boxes) > LISTED_BOXES:
            details.append(f"  and {len(boxes) - LISTED_BOXES} more")
        if counts_differ and not boxes:
            details.append("  shape or text count differs with no area or text position changed")
        short = names[key][0].replace(" ", "_")
        box_lines += [f"{label} {short} {um(box.left, dbu)} {um(box.bottom, dbu)} {um(box.right, dbu)} "
                      f"{um(box.top, dbu)}" for box in boxes]

    say("")
    say(f"differing layers: {len(changed)} of {len(keys)}")
    lines.extend(details)

    # Top-cell instances and cell definitions
    base_instances = []
    if args.instances:
        started = time.monotonic()
        counts, changes, definitions = compare_instances(old, new, names)
        say("")
        say(f"instances of {args.top}: {counts[0]} in old, {counts[1]} in new")
        for title, entries in (("instance", changes), ("cell definition", definitions)):
            base = [text for is_base, text in entries if is_base]
            wiring = [text for is_base, text in entries if not is_base]
            say(f"{title} changes: {len(base)} with base layers, {len(wiring)} of metal and via only",
                bool(entries))
            for text in base[:LISTED_INSTANCES] + wiring[:LISTED_INSTANCES]:
                say(f"  {text}")
            base_instances += base
        say(f"instance comparison: {time.monotonic() - started:.1f} s")

    if args.boxes:
        args.boxes.parent.mkdir(parents=True, exist_ok=True)
        args.boxes.write_text("# layer name left bottom right top (um)\n" + "".join(f"{line}\n" for line in box_lines))

    say("")
    say(f"time: read {read_seconds:.1f} s, XOR {xor_seconds:.1f} s on {args.jobs} threads, "
        f"total {time.monotonic() - start:.1f} s", True)
    wiring = [f"{names[key][0]} ({key[0]}/{key[1]})" for key in changed if key not in base_changed]
    if base_changed or base_instances:
        failed = [f"{names[key][0]} ({key[0]}/{key[1]})" for key in base_changed]
        if base_instances:
            failed.append(count(len(base_instances), "placement or cell change", "placement or cell changes"))
        return finish(f"verdict: FAIL, not metal-only: base differs on {', '.join(failed)}", 1)
    if not changed:
        return finish("verdict: PASS, no layer differs", 0)
    return finish(f"verdict: PASS, metal-only, changed {', '.join(wiring)}, no base layer differs", 0)


if __name__ == "__main__":
    sys.exit(main())
