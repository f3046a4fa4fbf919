#!/usr/bin/env python3
import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as etree

import klayout.db as db


def fail(message):
    print(f"compare_gds_layers: ERROR, {message}")
    sys.exit(2)


# INPUTS
def read_layer_names(path):
    try:
        root = etree.parse(path).getroot()
    except (OSError, etree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        found = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if found and name:
            names[(int(found[1]), int(found[2]))] = name
    if not names:
        fail(f"the layer map {path} names no layer/datatype")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


# Flat counts come from the number of placements of each cell under the top, so nothing is flattened for them.
def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.cell_inst.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = texts = 0
        for index, number in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if number and not cell_shapes.is_empty():
                cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
                shapes += number * (cell_shapes.size() - cell_texts)
                texts += number * cell_texts
        if shapes or texts:
            counts[(info.layer, info.datatype)] = (shapes, texts, layer)
    return counts


# GEOMETRY
def xor_regions(layouts, tops, counts, keys, tile_size, threads):
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.tile_size(tile_size, tile_size)
    processor.threads = threads
    results = {}
    script = []
    for number, key in enumerate(keys):
        if not (counts[0].get(key, (0, 0))[0] or counts[1].get(key, (0, 0))[0]):
            continue
        for side, name in enumerate(("a", "b")):
            if key in counts[side]:
                shapes = db.RecursiveShapeIterator(layouts[side], tops[side], counts[side][key][2])
                shapes.shape_flags = db.Shapes.SRegions
                processor.input(f"{name}{number}", shapes)
            else:
                processor.input(f"{name}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    if script:
        processor.queue(";\n".join(script))
        processor.execute("layer xor")
    return results


# TEXTS
def text_differences(layouts, tops, counts, key):
    texts = []
    for side in (0, 1):
        if counts[side].get(key, (0, 0))[1]:
            labels = db.RecursiveShapeIterator(layouts[side], tops[side], counts[side][key][2])
            labels.shape_flags = db.Shapes.STexts
            texts.append(db.Texts(labels))
        else:
            texts.append(db.Texts())
    if not (texts[0].count() or texts[1].count()):
        return 0

    # string and position, repeats counted
    balance = collections.Counter((text.string, text.x, text.y) for text in texts[0].each())
    balance.subtract((text.string, text.x, text.y) for text in texts[1].each())
    return sum(abs(number) for number in balance.values())


# EXPECTATION
def expected_layers(option, names):
    expected = {}
    for word in (word.strip() for word in option.split(",")):
        if not word:
            continue
        found = re.fullmatch(r"(\d+)/(\d+)", word)
        if found:
            expected[word] = {(int(found[1]), int(found[2]))}
        else:
            expected[word] = {key for key, name in names.items() if word in (name, name.split(".")[0])}
            if not expected[word]:
                fail(f"--expect-changed names {word}, which is no layer of the layer map")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one block layer by layer (flat XOR and texts).")
    parser.add_argument("first", help="reference GDS (A)")
    parser.add_argument("second", help="GDS held to it (B)")
    parser.add_argument("top", help="top cell, in both files")
    parser.add_argument("--report", required=True, help="text file with one line per layer")
    parser.add_argument("--expect-changed", metavar="NAMES",
                        help="comma-separated layers that must change, and no other may; a kit name (Metal2) takes "
                             "every datatype of it, a full name (Metal2.drawing) or a number (10/0) only one; "
                             "an empty list means that no layer may change")
    parser.add_argument("--layer-map", help="layer properties of the kit (default: sg13g2.lyp under PDK_ROOT)")
    parser.add_argument("--tile-size", type=float, default=200.0, help="tile edge in um (default 200)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the tiled XOR (default 4)")
    args = parser.parse_args()
    start = time.time()
    if args.tile_size <= 0 or args.threads < 1:
        fail("--tile-size and --threads must be positive")

    # An old report is removed first, so a run that fails leaves none behind.
    try:
        if os.path.lexists(args.report):
            os.remove(args.report)
    except OSError as error:
        fail(f"cannot replace {args.report}: {error.strerror}")

    layer_map = args.layer_map
    if layer_map is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set and no --layer-map is given")
        layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = read_layer_names(layer_map)
    expected = None if args.expect_changed is None else expected_layers(args.expect_changed, names)
    first, first_top = read_layout(args.first, args.top)
    second, second_top = read_layout(args.second, args.top)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} um in {args.first}, {second.dbu} um in {args.second}")
    layouts, tops = (first, second), (first_top, second_top)

    # COMPARISON
    try:
        counts = (flat_counts(first, first_top), flat_counts(second, second_top))
        keys = sorted(set(counts[0]) | set(counts[1]))
        if not keys:
            fail(f"cell {args.top} holds no shapes in either file")
        xors = xor_regions(layouts, tops, counts, keys, args.tile_size, args.threads)
        rows = []
        for key in keys:
            shapes = [counts[side].get(key, (0, 0))[0] for side in (0, 1)]
            texts = [counts[side].get(key, (0, 0))[1] for side in (0, 1)]
            area = xors[key].area() if key in xors else 0
            bbox = xors[key].bbox() if area else None
            differing = text_differences(layouts, tops, counts, key)
            rows.append((key, names.get(key, "%d/%d" % key), shapes, texts, area, bbox, differing))
    except Exception as error:
        fail(f"comparison stopped: {error}")

    # REPORT
    elapsed = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    changed = []
    lines = ["# layer   name                  shapes_a    shapes_b    texts_a    texts_b    texts_differ  xor_um2           state"]
    for key, name, shapes, texts, area, bbox, differing in rows:
        state = "changed" if area or differing else "same"
        if state == "changed":
            changed.append((key, name, area, bbox, differing))
        lines.append(f"{'%d/%d' % key:<9} {name:<21} {shapes[0]:>10}  {shapes[1]:>10}  {texts[0]:>9}  {texts[1]:>9}  "
                     f"{differing:>12}  {area * first.dbu ** 2:>16.6f}  {state}")
    lines.append(f"# {args.first} against {args.second}, top {args.top}, {len(rows)} layers, {len(changed)} changed, "
                 f"{elapsed:.1f} s, peak memory {memory:.0f} MB")
    try:
        with open(args.report, "w") as channel:
            channel.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.report}: {error.strerror}")

    for key, name, shapes, _, area, _, differing in rows:
        if shapes[0] != shapes[1] and not area:
            print(f"compare_gds_layers: {'%d/%d' % key} {name} has {shapes[0]} shapes in A and {shapes[1]} in B "
                  f"with the same merged geometry")
    for key, name, area, bbox, differing in changed:
        where = f", xor in {bbox.to_dtype(first.dbu)}" if bbox else ""
        print(f"compare_gds_layers: {'%d/%d' % key} {name} changed: xor {area * first.dbu ** 2:.6f} um2{where}, "
              f"{differing} texts differ")
    masks = list(dict.fromkeys(name.split(".")[0] for _, name, _, _, _ in changed))
    print(f"compare_gds_layers: {len(rows)} layers compared in {elapsed:.1f} s (peak memory {memory:.0f} MB), "
          f"changed: {','.join(masks) if masks else 'none'}")
    if expected is None:
        return 0

    changed_keys = {key for key, *_ in changed}
    allowed = set().union(*expected.values())
    unexpected = [names.get(key, "%d/%d" % key) for key in sorted(changed_keys - allowed)]
    unchanged = [word for word, matches in expected.items() if not matches & changed_keys]
    if unexpected:
        print(f"compare_gds_layers: FAIL, changed without being expected: {', '.join(unexpected)}")
    if unchanged:
        print(f"compare_gds_layers: FAIL, expected to change and unchanged: {', '.join(unchanged)}")
    if unexpected or unchanged:
        return 1
    print(f"compare_gds_layers: PASS, the changed layers are {','.join(expected) if expected else 'none'} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
