#!/usr/bin/env python3
"""By-layer XOR of two GDS files of the same top cell, flattened, with every layer classed as a base layer
or a metal mask of the ASAP7 kit.

Base layers are those below the first routing metal: wells, fins, active, gate, gate cut, dummy, the select
and threshold-voltage layers, the trench contact, the local interconnect (LIG, LISD) and V0, together with
the kit's marker layers (cell boundary, SRAM marker, text, die area), which are not routed. M1 to M9 and
V1 to V9 are metal masks. A metal-only change leaves every base layer identical.
"""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError as error:
    print("mask_compare: %s" % error)
    sys.exit(2)

METAL = re.compile(r"^(M|V)([0-9]+)$")
MARKERS = ("BOUNDARY", "TEXT", "Die Area", "SRAMDRC")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")


def read_layer_names(path):
    """Layer name by GDS layer number and purpose by (layer, datatype), from a layer properties file."""
    names = {}
    purposes = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").strip()
        text = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        found = re.match(r"^(\d+)/(\d+)", source)
        if not found or not text:
            continue
        layer, datatype = int(found.group(1)), int(found.group(2))
        words = text.split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name, purpose = " ".join(words[:-1]), words[-1].lower()
        else:
            name, purpose = text, ""
        names.setdefault(layer, name)
        purposes[(layer, datatype)] = purpose
    return names, purposes


def layer_class(name):
    if name is None:
        return "unmapped"
    found = METAL.match(name)
    if found and int(found.group(2)) >= 1:
        return "metal"
    return "base"


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def texts_of(layout, top, index, scale):
    found = Counter()

    # walking a million instances per layer is slow, so layers whose cells hold no text are skipped
    if not any(next(cell.shapes(index).each(db.Shapes.STexts), None) for cell in layout.each_cell()):
        return found
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found[(text.string, round(text.x * scale), round(text.y * scale))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the release the masks were made for")
    parser.add_argument("--after", required=True, help="GDS of the change")
    parser.add_argument("--layer-properties", required=True, help="layer properties file of the kit")
    parser.add_argument("--held", nargs="*", default=[], metavar="LAYER",
                        help="metal layers that must be unchanged as well")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile size in um")
    options = parser.parse_args()

    started = time.time()
    try:
        names, purposes = read_layer_names(options.layer_properties)
        before, before_top = read_gds(options.before)
        after, after_top = read_gds(options.after)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print("mask_compare: %s" % str(error).splitlines()[0])
        return 2
    if before_top.name != after_top.name:
        print("mask_compare: top cells differ, %s and %s" % (before_top.name, after_top.name))
        return 2
    known = {name for name in names.values() if layer_class(name) == "metal"}
    unknown = [name for name in options.held if name not in known]
    if unknown:
        print("mask_compare: no metal layer named %s in %s" % (", ".join(unknown), options.layer_properties))
        return 2
    print("mask_compare: %s against %s, top cell %s, read in %.0f s" %
          (options.after, options.before, before_top.name, time.time() - started))

    # layers of either file, the second file scaled to the first one's database unit
    dbu = before.dbu
    scale = after.dbu / dbu
    pairs = {}
    for layout, slot in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.setdefault((info.layer, info.datatype), [None, None])[slot] = index
    for layout in (before, after):
        for key, indexes in pairs.items():
            slot = 0 if layout is before else 1
            if indexes[slot] is None:
                indexes[slot] = layout.insert_layer(db.LayerInfo(*key))

    # tiled XOR of every layer in one pass
    xor_started = time.time()
    processor = db.TilingProcessor()
    processor.threads = options.threads
    processor.tile_size(options.tile, options.tile)
    processor.dbu = dbu
    keys = sorted(pairs)
    results = {}
    script = []
    for number, key in enumerate(keys):
        before_index, after_index = pairs[key]
        processor.input("b%d" % number, before_top.begin_shapes_rec(before_index))
        processor.input("a%d" % number, after_top.begin_shapes_rec(after_index), db.ICplxTrans(scale))
        results[key] = db.Region()
        processor.output("x%d" % number, results[key])
        script.append("_output(x%d, a%d ^ b%d)" % (number, number, number))
    processor.queue("; ".join(script))
    processor.execute("mask_compare")
    print("mask_compare: XOR of %d layers with %d threads in %.0f s" %
          (len(keys), options.threads, time.time() - xor_started))

    # report by layer
    differing = {}
    for layer, datatype in keys:
        before_index, after_index = pairs[(layer, datatype)]
        difference = results[(layer, datatype)]
        difference.merge()
        area = difference.area() * dbu * dbu
        polygons = difference.count()
        text_difference = texts_of(before, before_top, before_index, 1.0)
        text_difference.subtract(texts_of(after, after_top, after_index, scale))
        texts = sum(abs(count) for count in text_difference.values() if count)
        name = names.get(layer)
        purpose = purposes.get((layer, datatype), "datatype %d" % datatype) if name else ""
        kind = layer_class(name)
        state = "differs" if polygons or texts else "identical"
        if polygons or texts:
            differing[(layer, datatype)] = (name or "%d/%d" % (layer, datatype), kind, purpose)
        detail = ""
        if polygons:
            detail += ", %d polygons, %.4f um2" % (polygons, area)
        if texts:
            detail += ", %d texts" % texts
        print("mask_compare:   %-10s %-9s %3d/%-3d  %-8s %s%s" %
              (name or "-", purpose or "-", layer, datatype, kind, state, detail))

    # masks and verdict; markers, pins, labels and texts make no mask of their own
    masks = []
    others = []
    for (layer, datatype), (name, kind, purpose) in sorted(differing.items()):
        polygons = results[(layer, datatype)].count()
        if purpose == "drawing" and polygons and name not in MARKERS:
            if name not in masks:
                masks.append(name)
        else:
            others.append(" ".join(part for part in (name, purpose) if part))
    print("mask_compare: masks to make again: %s" % (" ".join(masks) or "none"))
    print("mask_compare: other layers that differ: %s" % (", ".join(others) or "none"))
    base = sorted({name for name, kind, _ in differing.values() if kind != "metal"})
    held = sorted({name for name, _, _ in differing.values() if name in options.held})
    print("mask_compare: done in %.0f s" % (time.time() - started))
    if base or held:
        reasons = []
        if base:
            reasons.append("base or unmapped layers differ: %s" % " ".join(base))
        if held:
            reasons.append("held metal layers differ: %s" % " ".join(held))
        print("mask_compare: FAIL, %s" % "; ".join(reasons))
        return 1
    print("mask_compare: PASS, metal masks to make again: %d, every base layer%s identical" %
          (len(masks), " and %s" % " ".join(options.held) if options.held else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
