#!/usr/bin/env python3
"""Count the reserved tracks that a block's LEF abstract blocks.

A track is blocked where an obstruction or pin shape on its layer comes closer to its centre line than half
the layer's width plus its spacing. The reserved tracks are one in every period of the platform's tracks.
"""

import argparse
import re
import sys

SCALE = 10000


def to_units(text):
    return round(float(text) * SCALE)


def read_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
            name = None
        elif name is not None and words[0] in ("DIRECTION", "WIDTH", "SPACING", "PITCH") \
                and words[0] not in layers[name] and len(words) >= 2:
            layers[name][words[0]] = words[1]
    return layers


def read_tracks(path):
    tracks = {}
    for line in open(path):
        match = re.match(r"\s*make_tracks\s+(\S+)\s+(.*)", line)
        if match:
            options = dict(re.findall(r"-(\w+)\s+(\S+)", match.group(2)))
            tracks.setdefault(match.group(1), options)
    return tracks


def read_abstract(path):
    size = None
    shapes = []
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (to_units(words[1]), to_units(words[3]))
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "PIN":
            section = "PIN " + words[1]
        elif keyword == "END" and section is not None:
            if section == "OBS" or (len(words) > 1 and section == "PIN " + words[1]):
                section = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section is not None:
            values = [to_units(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            if keyword == "RECT" and words[1] == "MASK":
                values = values[1:]
            xs = values[0::2]
            ys = values[1::2]
            shapes.append((section, layer, min(xs), min(ys), max(xs), max(ys), number))
    return size, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--tracks", required=True, help="platform track definition (make_tracks lines)")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--period", type=int, default=4)
    parser.add_argument("--phase", type=int, default=0, help="index of the reserved track within a period")
    parser.add_argument("--show", type=int, default=10, help="blocked tracks listed per layer")
    arguments = parser.parse_args()

    tech = read_tech(arguments.tech)
    tracks = read_tracks(arguments.tracks)
    size, shapes = read_abstract(arguments.lef)
    if size is None:
        print(f"check_lef_tracks: no SIZE in {arguments.lef}")
        return 1

    failed = False
    total_blocked = 0
    for layer in arguments.layers:
        if layer not in tech or layer not in tracks or "DIRECTION" not in tech[layer]:
            print(f"check_lef_tracks: {layer} is missing from the technology LEF or the track definition")
            failed = True
            continue
        horizontal = tech[layer]["DIRECTION"] == "HORIZONTAL"
        axis = "y" if horizontal else "x"
        offset = to_units(tracks[layer][axis + "_offset"])
        pitch = to_units(tracks[layer][axis + "_pitch"])
        half = to_units(tech[layer]["WIDTH"]) // 2 + to_units(tech[layer]["SPACING"])
        extent = size[1] if horizontal else size[0]
        step = pitch * arguments.period
        reserved = list(range(offset + arguments.phase * pitch, extent + 1, step))
        layer_shapes = [shape for shape in shapes if shape[1] == layer]
        blocked = []
        for centre in reserved:
            for section, _, x1, y1, x2, y2, number in layer_shapes:
                low, high = (y1, y2) if horizontal else (x1, x2)
                if low < centre + half and high > centre - half:
                    blocked.append((centre, section, number))
                    break
        obstructions = sum(1 for shape in layer_shapes if shape[0] == "OBS")
        print(f"{layer}: {len(reserved)} reserved tracks ({axis} = {offset / SCALE:g} + k * {step / SCALE:g} um),"
              f" {obstructions} obstruction shapes, {len(blocked)} blocked")
        for centre, section, number in blocked[:arguments.show]:
            print(f"  {axis} = {centre / SCALE:g} um blocked by {section} shape on line {number}")
        if not reserved:
            failed = True
        total_blocked += len(blocked)

    print(f"reserved tracks blocked: {total_blocked}")
    return 1 if failed or total_blocked else 0


if __name__ == "__main__":
    sys.exit(main())
