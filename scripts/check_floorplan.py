#!/usr/bin/env python3
"""Holds the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# the frozen outline of the specification (Floorplan): core and die in um, the die a margin of 2.7 um wider
# on each side
FROZEN_CORE = (203.202, 243.810)
FROZEN_DIE = (208.602, 249.210)
OUTLINE_TOLERANCE = 0.0005
TARGET_UTILIZATION = 53.0
UTILIZATION_BAND = 1.0
TARGET_ASPECT = 1.2
HALO_UM = 2.0
CHAIN_COUNT = 16
RING_CHAIN = 15
SIDES = [
    ("west", re.compile(r"pix_")),
    ("east", re.compile(r"m_axis_")),
    ("north", re.compile(r"(ring_|scan_|clk$|rst_n$)")),
]


def parse_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def parse_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def netlist_area(path, masters):
    area = 0.0
    count = 0
    macros = defaultdict(int)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)]["size"]
                area += width * height
                count += 1
                if masters[match.group(1)]["class"] == "BLOCK":
                    macros[match.group(1)] += 1
    return area, count, macros


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def parse_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x), int(step_x) / units))
    components = {}
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
        else:
            location = None
        components[words[1]] = {"master": words[2], "location": location}
    pins = {}
    for item in sections(text, "PINS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        pins[words[1]] = {
            "location": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "layer": layer.group(1) if layer else None,
        }
    nets = {}
    for item in sections(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    return die, rows, components, pins, nets


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


def main():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/place/height_engine.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", default="build/synth/height_engine.v")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--target-utilization", type=float, default=TARGET_UTILIZATION,
                        help="utilization of the synthesized netlist in percent of the core")
    parser.add_argument("--utilization-band", type=float, default=UTILIZATION_BAND)
    options = parser.parse_args()

    misses = []

    def figure(name, value, passed):
        print("%-34s %s%s" % (name, value, "" if passed else "   MISS"))
        if not passed:
            misses.append(name)

    for path in (options.def_path, options.settings, options.netlist):
        if not os.path.isfile(path):
            print("check_floorplan: cannot read %s" % path)
            return 2
    masters = parse_lefs(sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
                         + sorted(glob.glob(os.path.join(options.lef_dir, "fake*.lef"))))
    settings = parse_settings(options.settings)
    die, rows, components, pins, nets = parse_def(options.def_path)

    # outline and utilization
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + 0.27]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die_size = (die[2] - die[0], die[3] - die[1])

    def same(first, second):
        return all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(first, second))

    try:
        settings_core = (float(settings["core_width"][0]), float(settings["core_height"][0]))
        margin = float(settings["core_margin"][0])
    except (KeyError, ValueError, IndexError):
        print("check_floorplan: %s gives no core_width, core_height and core_margin" % options.settings)
        return 2
    settings_die = (settings_core[0] + 2 * margin, settings_core[1] + 2 * margin)
    figure("die_um", "%.3f x %.3f (frozen %.3f x %.3f)" % (die_size + FROZEN_DIE), same(die_size, FROZEN_DIE))
    figure("core_um", "%.3f x %.3f (frozen %.3f x %.3f)" % ((core_width, core_height) + FROZEN_CORE),
           same((core_width, core_height), FROZEN_CORE))
    figure("settings_outline_um", "core %.3f x %.3f, die %.3f x %.3f" % (settings_core + settings_die),
           same(settings_core, FROZEN_CORE) and same(settings_die, FROZEN_DIE))
    figure("core_origin_um", "%.3f %.3f (margin %.3f)" % (core[0] - die[0], core[1] - die[1], margin),
           same((core[0] - die[0], core[1] - die[1]), (margin, margin)))
    figure("die_area_um2", "%.1f" % (die_size[0] * die_size[1]), True)
    aspect = core_height / core_width
    figure("core_aspect", "%.3f (target %.1f)" % (aspect, TARGET_ASPECT), abs(aspect - TARGET_ASPECT) < 0.01)
    area, count, netlist_macros = netlist_area(options.netlist, masters)
    utilization = 100.0 * area / (core_width * core_height)
    figure("netlist_cells", count, count > 0)
    figure("netlist_area_um2", "%.1f" % area, area > 0)
    figure("utilization_pct", "%.2f (target %.2f +- %.1f)" % (utilization, options.target_utilization,
                                                            options.utilization_band),
           abs(utilization - options.target_utilization) <= options.utilization_band)
    placed_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                      for item in components.values() if item["master"] in masters)
    figure("placed_utilization_pct", "%.2f (cells, taps and macros, for information)"
           % (100.0 * placed_area / (core_width * core_height)), True)

    # macros: orientation, overlap, halos, memory row
    macros = {}
    for name, item in components.items():
        master = masters.get(item["master"])
        if master and master["class"] == "BLOCK" and item["location"]:
            x, y, orient = item["location"]
            width, height = master["size"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros[name] = {"box": (x, y, x + width, y + height), "orient": orient, "master": item["master"]}
    # one memory per candidate slot and one for the history, three to five slots, and two line buffers
    memory_count = netlist_macros.get("fakeram7_2048x39", 0)
    figure("macros", "%d of %d in the netlist" % (len(macros), sum(netlist_macros.values())),
           len(macros) == sum(netlist_macros.values()) and 4 <= memory_count <= 6
           and netlist_macros.get("fakeregfile_64x64", 0) == 2)
    figure("macros_not_r0", sorted(name for name, macro in macros.items() if macro["orient"] != "N") or 0,
           all(macro["orient"] == "N" for macro in macros.values()))
    names = sorted(macros)
    overlaps = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                if overlap(macros[first]["box"], macros[second]["box"])]
    figure("macro_overlaps", len(overlaps), not overlaps)
    halo = float(settings.get("macro_halo", ["0"])[0])
    figure("settings_macro_halo_um", halo, abs(halo - HALO_UM) < 1e-6)
    in_halo = 0
    unplaced = 0
    grid = defaultdict(list)
    for name, macro in macros.items():
        x1, y1, x2, y2 = macro["box"]
        keepout = (x1 - HALO_UM, y1 - HALO_UM, x2 + HALO_UM, y2 + HALO_UM)
        for column in range(int(keepout[0] // 10), int(keepout[2] // 10) + 1):
            grid[column].append(keepout)
    for name, item in components.items():
        master = masters.get(item["master"])
        if master is None or master["class"] == "BLOCK":
            continue
        if item["location"] is None:
            unplaced += 1
            continue
        x, y, _ = item["location"]
        box = (x, y, x + master["size"][0], y + master["size"][1])
        if any(overlap(box, keepout) for keepout in grid[int(x // 10)] + grid[int(box[2] // 10)]):
            in_halo += 1
    figure("unplaced_cells", unplaced, unplaced == 0)
    figure("cells_in_macro_halos", in_halo, in_halo == 0)
    memories = sorted((macro["box"][0], name) for name, macro in macros.items()
                      if macro["master"] == "fakeram7_2048x39")
    # one row on the south edge: the floorplan may lift the row by up to 16 cell rows (4.32 um) so that the
    # memories' M4 pins lie on M4 tracks, and every memory stands at the same height
    bottoms = {round(macros[name]["box"][1], 3) for _, name in memories}
    row_ok = (len(memories) == memory_count and len(bottoms) == 1
              and all(0 <= bottom - core[1] <= 4.32 + 0.01 for bottom in bottoms))
    figure("memory_row_south", " ".join(name for _, name in memories), row_ok)
    history_east = bool(memories) and "history" in memories[-1][1].lower()
    slot_indices = [int((re.findall(r"\[(\d+)\]", name) or re.findall(r"(\d+)\D*$", name) or ["-1"])[0])
                    for _, name in memories[:-1]]
    figure("memory_order_west_to_east", "slots %s, then %s" % (slot_indices, memories[-1][1] if memories else "none"),
           history_east and slot_indices == sorted(slot_indices))

    # pin sides
    side_misses = []
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        expected = next((side for side, pattern in SIDES if pattern.match(name)), None)
        if pin["location"] is None:
            side_misses.append(name)
            continue
        x, y = pin["location"]
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        actual = min(edges, key=edges.get)
        if expected is None or actual != expected or edges[actual] > 0.5:
            side_misses.append("%s on %s" % (name, actual))
    figure("pins_off_their_edge", ", ".join(side_misses[:8]) or 0, not side_misses)
    clock = pins.get("clk", {}).get("location")
    middle = (die[0] + die[2]) / 2
    figure("clk_from_north_middle_um", "%.2f" % abs(clock[0] - middle) if clock else "missing",
           bool(clock) and abs(clock[0] - middle) <= 2.0)

    # scan chains
    pin_net = {}
    net_loads = defaultdict(list)
    net_driver = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                pin_net[("PIN", pin)] = net
                if pin.startswith(("scan_out", "m_axis_t", "ring_out")) and not pin.startswith("m_axis_tready"):
                    net_loads[net].append(("PIN", pin))
                else:
                    net_driver[net] = ("PIN", pin)
                continue
            pin_net[(owner, pin)] = net
            master = masters.get(components.get(owner, {}).get("master"))
            direction = master["pins"].get(pin, {}).get("direction") if master else None
            if direction == "OUTPUT":
                net_driver[net] = (owner, pin)
            else:
                net_loads[net].append((owner, pin))

    def master_of(instance):
        return components.get(instance, {}).get("master", "")

    def clock_port(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            driver = net_driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = master_of(driver[0])
            source = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((driver[0], source))
        return None

    def follow(net):
        # the next scan input or scan_out behind a net, through buffers and inverters
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                loads = net_loads.get(current, [])
                for owner, pin in loads:
                    if pin == "SI" or (owner == "PIN" and pin.startswith("scan_out")):
                        return owner, pin
                following += [pin_net.get((owner, "Y")) for owner, pin in loads
                              if re.match(r"(BUF|INV|HB)", master_of(owner))]
            frontier = [current for current in following if current]
            if not frontier:
                return None
        return None

    flops = {name for name, item in components.items() if item["master"].startswith("SDF")}
    chained = set()
    members_of = []
    lengths = []
    wrong_domain = []
    broken = []
    for chain in range(CHAIN_COUNT):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        members = []
        target = follow(net) if net else None
        while target and target[0] != "PIN" and len(members) <= len(flops):
            members.append(target[0])
            target = follow(pin_net.get((target[0], "QN")))
        if target != ("PIN", "scan_out[%d]" % chain):
            broken.append(chain)
        expected = "ring_clk" if chain == RING_CHAIN else "clk"
        wrong_domain += ["%d:%s" % (chain, flop) for flop in members if clock_port(flop) != expected]
        chained.update(members)
        members_of.append(set(members))
        lengths.append(len(members))
    figure("scan_chains_complete", "%d of %d" % (CHAIN_COUNT - len(broken), CHAIN_COUNT), not broken)
    figure("scan_chain_lengths", " ".join(str(length) for length in lengths), True)
    pixel = lengths[:RING_CHAIN]
    figure("scan_chain_spread_0_14", max(pixel) - min(pixel) if pixel else "none",
           bool(pixel) and max(pixel) - min(pixel) <= max(3, max(pixel) // 50))
    figure("scan_flops_in_wrong_chain", ", ".join(wrong_domain[:4]) or 0, not wrong_domain)
    ring_flops = {flop for flop in flops if clock_port(flop) == "ring_clk"}
    outside = ring_flops - members_of[RING_CHAIN]
    figure("ring_flops_outside_chain_15", len(outside), not outside)
    figure("scan_flops_unchained", len(flops - chained), not (flops - chained))
    plain = sorted(name for name, item in components.items() if re.match(r"DFF", item["master"]))
    figure("flops_without_scan", len(plain), not plain)

    # routing layers
    signal = settings.get("signal_layers", [])
    power = settings.get("power_layers", [])
    figure("settings_signal_layers", "-".join(signal),
           len(signal) == 2 and signal[1] == "M7" and signal[0] in ("M1", "M2"))
    figure("settings_power_layers", " ".join(power), power == ["M8", "M9"])

    if misses:
        print("check_floorplan: FAIL (%s)" % ", ".join(misses))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
