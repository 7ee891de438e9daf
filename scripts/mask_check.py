#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PASS, BASE_DIFFERS, CANNOT_JUDGE = 0, 1, 2

# layer names of the platform's map, by class
BASE_NAMES = {"well", "fin", "gate", "dummy", "gcut", "active", "nselect", "pselect", "lig", "lisd",
              "v0", "sdt", "slvt", "lvt", "sramvt", "sramdrc", "p_sub"}
OTHER_NAMES = {"boundary", "text", "comp", "diearea"}
METAL_NAME = re.compile(r"^[mv][1-9][0-9]*$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

class CannotJudge(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="layer-by-layer XOR of two GDS files of one top cell")
    parser.add_argument("base", help="base layout")
    parser.add_argument("changed", nargs="?", help="layout to compare with the base")
    parser.add_argument("--top", required=True, help="top cell both files must have")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--reader-layer", action="append", default=[], metavar="L/D=NAME",
                        help="a layer that the DEF reader adds under NAME, outside the map")
    parser.add_argument("--report", help="report file, besides stdout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=30.0, help="tile edge in um")
    parser.add_argument("--make-cases", metavar="FOLDER",
                        help="write the check's own test pairs, clipped from BASE, to FOLDER and stop")
    arguments = parser.parse_args()
    if not arguments.make_cases and not arguments.changed:
        parser.error("a second layout is needed")
    return arguments


# layer map

def split_name(name):
    words = name.split()
    purpose = ""
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        purpose = words.pop().lower()
    return "".join(words).lower(), purpose


def classify_name(layer_name):
    if METAL_NAME.match(layer_name):
        return "metal"
    if layer_name in BASE_NAMES:
        return "base"
    if layer_name in OTHER_NAMES:
        return "other"
    return None


def read_map(tech_path):
    if not os.path.isfile(tech_path):
        raise CannotJudge(f"no technology file at {tech_path}")
    tech = ElementTree.parse(tech_path).getroot()
    names = {}

    properties_file = tech.findtext("layer-properties_file")
    if not properties_file:
        raise CannotJudge(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
    if not os.path.isfile(properties_path):
        raise CannotJudge(f"no layer properties file at {properties_path}")
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+)$", entry.findtext("name") or "")
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), []).append(label.group(1).strip())

    reader = tech.find("reader-options/lefdef")
    if reader is None:
        raise CannotJudge(f"{tech_path} holds no LEF/DEF reader options")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", reader.findtext("layer-map") or ""):
        layer_name, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), []).append(f"{layer_name} {purpose.lower() or 'drawing'}")

    # layers that the DEF reader makes by name, with no number in the map
    reader_names = {element.text.strip() for element in reader if element.tag.endswith("-layer") and element.text}
    return names, reader_names, properties_path


def classify(key, names, reader_layers, reader_names, layouts):
    if key in reader_layers:
        name = reader_layers[key]
        if key in names:
            return name, None, f"given as {name} but the map names it {', '.join(names[key])}"
        if name not in reader_names:
            return name, None, f"{name} is not a layer of the DEF reader's options"
        for layout in layouts:
            index = layout.find_layer(*key)
            if index is None:
                continue
            in_cells = [cell.name for cell in layout.each_cell()
                        if cell.cell_index() != layout.top_cell().cell_index() and not cell.shapes(index).is_empty()]
            if in_cells:
                return name, None, f"{name} holds shapes in {in_cells[0]}, not only in the top cell"
        return name, "other", ""

    # Pins and labels take the class of the layer they sit on. On a base layer they belong to
    # the cells, so a label that differs there means a cell differs.
    if key not in names:
        return "", None, "not in the map"
    classes = set()
    for name in names[key]:
        classes.add(classify_name(split_name(name)[0]))
    label = names[key][0]
    if None in classes:
        return label, None, f"no class for the name {label}"
    if len(classes) > 1:
        return label, None, f"the map's names {', '.join(names[key])} fall in different classes"
    return label, classes.pop(), ""


# layouts

def read_layout(path, top):
    if not os.path.isfile(path):
        raise CannotJudge(f"no file at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotJudge(f"{path} unreadable: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise CannotJudge(f"{path} has top cell(s) {', '.join(tops) or 'none'}, not {top}")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def placements(layout):
    multiplicity = {layout.top_cell().cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = multiplicity.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + count * instance.size()
    return multiplicity


def flat_counts(layout, index, multiplicity):
    polygons = texts = 0
    for cell_index, count in multiplicity.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        texts += count * cell_texts
        polygons += count * (shapes.size() - cell_texts)
    return polygons, texts


def flat_texts(layout, index):
    found = collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def xor_layers(base, changed, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile, tile)
    results = {}
    for number, key in enumerate(keys):
        for name, layout in (("a", base), ("b", changed)):
            iterator = layout.top_cell().begin_shapes_rec(layout.layer(*key))
            iterator.shape_flags = db.Shapes.SRegions
            processor.input(f"{name}{number}", iterator)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask xor")
    for region in results.values():
        region.merge()
    return results


# the check's own test pairs

def make_cases(source, top, folder):
    layout = read_layout(source, top)
    box = db.DBox(100, 60, 112, 72).to_itype(layout.dbu)
    whole = layout.top_cell()
    clip = layout.clip(whole.cell_index(), box)
    whole.name = top + "_whole"
    layout.cell(clip).name = top
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    os.makedirs(folder, exist_ok=True)
    layout.write(os.path.join(folder, "same.gds"), options)

    def variant(name, change):
        case = db.Layout()
        case.read(os.path.join(folder, "same.gds"))
        change(case, case.top_cell())
        case.write(os.path.join(folder, name + ".gds"))

    center = box.center()
    patch = db.Box(center.x, center.y, center.x + 80, center.y + 360)
    variant("metal", lambda case, cell: cell.shapes(case.layer(30, 0)).insert(patch))
    variant("metal_pin", lambda case, cell: cell.shapes(case.layer(19, 251)).insert(
        db.Text("spare", db.Trans(center.x, center.y))))
    variant("base", lambda case, cell: cell.shapes(case.layer(11, 0)).insert(patch))
    variant("base_pin", lambda case, cell: cell.shapes(case.layer(1, 251)).insert(
        db.Text("VDD", db.Trans(center.x, center.y))))
    variant("unmapped", lambda case, cell: cell.shapes(case.layer(63, 0)).insert(patch))

    def rename(case, cell):
        cell.name = top + "_renamed"
    variant("renamed", rename)
    print(f"cases written to {folder}")


# report

def main():
    arguments = parse_arguments()
    start = time.time()
    lines = []

    def say(line=""):
        lines.append(line)
        print(line, flush=True)

    def finish(code, verdict):
        say(verdict)
        if arguments.report:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return code

    if arguments.make_cases:
        make_cases(arguments.base, arguments.top, arguments.make_cases)
        return PASS

    try:
        reader_layers = {}
        for item in arguments.reader_layer:
            match = re.match(r"^(\d+)/(\d+)=(\S+)$", item)
            if not match:
                raise CannotJudge(f"--reader-layer {item} is not L/D=NAME")
            reader_layers[(int(match.group(1)), int(match.group(2)))] = match.group(3)

        names, reader_names, properties_path = read_map(arguments.tech)
        say(f"mask check of {arguments.changed} against {arguments.base}, top cell {arguments.top}")
        say(f"layer map: {properties_path} and the LEF/DEF reader map of {arguments.tech}")
        say("classes: base (below M1, with its pins and labels) fails on any difference, metal (M1 and V1 "
            "and up, with their pins and labels) is listed, other (boundary, text, die area, DEF reader "
            "layers) is listed and not judged, and an unclassified layer leaves the check unable to judge")

        base = read_layout(arguments.base, arguments.top)
        changed = read_layout(arguments.changed, arguments.top)
        if base.dbu != changed.dbu:
            raise CannotJudge(f"database units differ ({base.dbu} and {changed.dbu} um)")
        read_time = time.time() - start
        say(f"cells: {base.cells()} and {changed.cells()}, database unit {base.dbu} um, "
            f"read in {read_time:.1f} s")

        base_keys, changed_keys = layer_keys(base), layer_keys(changed)
        keys = sorted(set(base_keys) | set(changed_keys))

        xor_start = time.time()
        xors = xor_layers(base, changed, keys, arguments.threads, arguments.tile)
        xor_time = time.time() - xor_start
        say(f"XOR of {len(keys)} layers in {xor_time:.1f} s at {arguments.threads} threads, "
            f"tiles of {arguments.tile:g} um")

        text_start = time.time()
        base_placements, changed_placements = placements(base), placements(changed)
        rows = []
        for key in keys:
            name, layer_class, reason = classify(key, names, reader_layers, reader_names, (base, changed))
            counts = []
            texts = []
            for layout, layout_keys, multiplicity in ((base, base_keys, base_placements),
                                                      (changed, changed_keys, changed_placements)):
                if key in layout_keys:
                    counts.append(flat_counts(layout, layout_keys[key], multiplicity))
                    texts.append(flat_texts(layout, layout_keys[key]) if counts[-1][1] else collections.Counter())
                else:
                    counts.append((0, 0))
                    texts.append(collections.Counter())
            xor = xors[key]
            text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
            differs = not xor.is_empty() or text_changes > 0
            rows.append((key, name, layer_class, reason, counts, xor, text_changes, differs))
        text_time = time.time() - text_start
    except CannotJudge as error:
        return finish(CANNOT_JUDGE, f"MASK CHECK CANNOT JUDGE: {error}")
    except Exception as error:
        return finish(CANNOT_JUDGE, f"MASK CHECK CANNOT JUDGE: {type(error).__name__}: {error}")

    say()
    say(f"{'layer':>7}  {'name':<18} {'class':<6} {'polygons base':>13} {'changed':>9} {'texts base':>10} "
        f"{'changed':>9} {'XOR um2':>10} {'XOR poly':>8} {'texts diff':>10}  result")
    area_scale = base.dbu * base.dbu
    for key, name, layer_class, reason, counts, xor, text_changes, differs in rows:
        result = "differs" if differs else "same"
        if layer_class is None:
            result += f", unclassified: {reason}"
        say(f"{key[0]:>4}/{key[1]:<3} {name[:18]:<18} {layer_class or '-':<6} {counts[0][0]:>13} {counts[1][0]:>9} "
            f"{counts[0][1]:>10} {counts[1][1]:>9} {xor.area() * area_scale:>10.4f} {xor.count():>8} "
            f"{text_changes:>10}  {result}")

    def listed(selected):
        return ", ".join(f"{key[0]}/{key[1]} {name or '(not in the map)'}" for key, name, *_ in selected) or "none"

    base_changes = [row for row in rows if row[2] == "base" and row[7]]
    metal_changes = [row for row in rows if row[2] == "metal" and row[7]]
    other_changes = [row for row in rows if row[2] == "other" and row[7]]
    unclassified = [row for row in rows if row[2] is None]
    say()
    say(f"base layers that differ: {listed(base_changes)}")
    say(f"metal and via layers that differ: {listed(metal_changes)}")
    say(f"other layers that differ (not judged): {listed(other_changes)}")
    say(f"unclassified layers: {listed(unclassified)}")
    say(f"run time: {time.time() - start:.1f} s (read {read_time:.1f} s, XOR {xor_time:.1f} s, "
        f"counts and texts {text_time:.1f} s)")

    if base_changes:
        extra = f", and {len(unclassified)} unclassified" if unclassified else ""
        return finish(BASE_DIFFERS, f"MASK CHECK FAIL: base layers differ: {listed(base_changes)}{extra}")
    if unclassified:
        return finish(CANNOT_JUDGE, f"MASK CHECK CANNOT JUDGE: unclassified layers: {listed(unclassified)}")
    return finish(PASS, f"MASK CHECK PASS: metal-only, metal and via layers that differ: {listed(metal_changes)}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        print(f"MASK CHECK CANNOT JUDGE: {type(error).__name__}: {error}", flush=True)
        sys.exit(CANNOT_JUDGE)
