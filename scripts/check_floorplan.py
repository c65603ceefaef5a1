#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed layout held to the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

from level_settings import SettingsError, check_settings

TARGET_UTILIZATION = 46.0
TARGET_ASPECT = 1.5
CORE_CHAINS = 15

NORTH_ORDER = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_cross0", "u_cross1"]
SOUTH_MACROS = ["u_own", "u_queue"]

PIN_SIDES = [
    (r"^snd_", "west"),
    (r"^(req|res)_", "east"),
    (r"^(apb_|irq$|clk$|rst_n$|pclk$|presetn$|scan_)", "south"),
]

PASS_THROUGH_INPUT = [
    (r"^(BUF|INV|CKINV|HB)", "A"),
    (r"^ICG", "CLK"),
]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(platform_dir):
    sizes = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^(?:MACRO|SITE) (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise SystemExit(f"FAIL no LEF views found under {platform_dir}")
    return sizes


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.tracks = defaultdict(list)
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks[(axis, layer)].extend(
                (int(start) + k * int(step)) / self.dbu for k in range(int(count)))
        self.rows = [(site, int(x) / self.dbu, int(y) / self.dbu, int(n), int(s) / self.dbu)
                     for site, x, y, n, s in re.findall(
                         r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            match = re.match(r"- (\S+) (\S+)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        self.pin_shapes = []
        for item in statements(section(text, "PINS")):
            name = re.match(r"- (\S+)", item).group(1)
            layer = re.search(r"\+ LAYER (\S+)", item)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                               "+ USE POWER" in item or "+ USE GROUND" in item)
            for port in re.split(r"\+ PORT", item):
                self.pin_shapes += [(name, layer, rect) for layer, rect in self.read_port(port)]

        self.layer_blockages = []
        self.placement_blockages = []
        for item in statements(section(text, "BLOCKAGES")):
            rects = [tuple(int(v) / self.dbu for v in r)
                     for r in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
            layer = re.match(r"- LAYER (\S+)", item)
            if layer:
                self.layer_blockages += [(layer.group(1), r) for r in rects]
            elif item.startswith("- PLACEMENT"):
                owner = re.search(r"\+ COMPONENT (\S+)", item)
                self.placement_blockages += [(owner.group(1) if owner else None, r) for r in rects]
        self.vias = self.read_vias(section(text, "VIAS"))
        self.special_shapes = self.read_wiring(section(text, "SPECIALNETS"), special=True)
        self.net_pins, self.wiring = self.read_nets(section(text, "NETS"))

    def read_port(self, text):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not place:
            return []
        x, y = int(place.group(1)), int(place.group(2))
        turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
                "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
                "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[place.group(3)]
        shapes = []
        for layer, *rect in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            x1, y1, x2, y2 = map(int, rect)
            corners = [turn(x1, y1), turn(x2, y2)]
            shapes.append((layer, ((x + min(c[0] for c in corners)) / self.dbu, (y + min(c[1] for c in corners)) / self.dbu,
                                   (x + max(c[0] for c in corners)) / self.dbu, (y + max(c[1] for c in corners)) / self.dbu)))
        return shapes

    def read_vias(self, text):
        vias = {}
        for item in statements(text):
            name = re.match(r"- (\S+)", item).group(1)
            shapes = []
            for layer, *rect in re.findall(
                    r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                shapes.append((layer, tuple(int(v) / self.dbu for v in rect)))
            rule = re.search(r"CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                             r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", item)
            if rule:
                cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
                span_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / self.dbu
                span_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / self.dbu
                for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                    half_x = span_x / 2 + int(ex) / self.dbu
                    half_y = span_y / 2 + int(ey) / self.dbu
                    shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
            vias[name] = shapes
        return vias

    def read_wiring(self, text, special):
        shapes = []
        for item in statements(text):
            net = re.match(r"- (\S+)", item).group(1)
            for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)|\bNEW\b", item)[1:]:
                parts = segment.split()
                if not parts:
                    continue
                layer = parts[0]
                width = int(parts[1]) / self.dbu if special and len(parts) > 1 and parts[1].isdigit() else 0.0
                points = []
                last = None
                for x, y, extension in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)", segment):
                    x = last[0] if x == "*" else int(x) / self.dbu
                    y = last[1] if y == "*" else int(y) / self.dbu
                    points.append((x, y))
                    last = (x, y)
                # Special wires end at their points; only their width widens them.
                half = width / 2
                for a, b in zip(points, points[1:]):
                    across_x = half if a[0] == b[0] else 0.0
                    across_y = half if a[1] == b[1] else 0.0
                    shapes.append((net, layer, (min(a[0], b[0]) - across_x, min(a[1], b[1]) - across_y,
                                                max(a[0], b[0]) + across_x, max(a[1], b[1]) + across_y)))
                via = re.search(r"\) (\S+)\s*$", segment.strip())
                if via and via.group(1) in self.vias and points:
                    x, y = points[-1]
                    for via_layer, (x1, y1, x2, y2) in self.vias[via.group(1)]:
                        shapes.append((net, via_layer, (x + x1, y + y1, x + x2, y + y2)))
        return shapes

    def read_nets(self, text):
        net_pins = {}
        for item in statements(text):
            name = re.match(r"- (\S+)", item).group(1)
            head = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT)", item)[0]
            net_pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        wiring = self.read_wiring(text, special=False)
        return net_pins, wiring


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if condition:
            self.passes += 1
        else:
            self.failures += 1


def core_area(layout, sizes):
    if not layout.rows:
        raise SystemExit(f"FAIL {layout.path} has no rows")
    boxes = [(x, y, x + count * step, y + sizes[site][1]) for site, x, y, count, step in layout.rows]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def is_tap(master):
    return master.startswith("TAPCELL")


def utilization(layout, sizes):
    x_min, y_min, x_max, y_max = core_area(layout, sizes)
    width = x_max - x_min
    height = y_max - y_min
    used = 0.0
    for master, _ in layout.components.values():
        if master not in sizes:
            raise SystemExit(f"FAIL no LEF size for {master}")
        if not is_tap(master):
            used += sizes[master][0] * sizes[master][1]
    return 100.0 * used / (width * height)


def macro_boxes(layout, sizes, macro_masters):
    boxes = {}
    for name, (master, location) in layout.components.items():
        if master not in macro_masters:
            continue
        prefix = re.match(r"(u_[a-z]+\d*)[./]", name)
        if not prefix or location is None:
            continue
        width, height = sizes[master]
        x, y, orientation = location
        boxes[prefix.group(1)] = (name, master, orientation, (x, y, x + width, y + height))
    return boxes


def check_outline(checker, floorplan, layout, sizes, limits):
    value = utilization(floorplan, sizes)
    tolerance = limits["utilization_tolerance"]
    checker.expect(abs(value - TARGET_UTILIZATION) <= tolerance,
                   f"utilization after the scan swap {value:.2f} % (target {TARGET_UTILIZATION} +- {tolerance})")
    x_min, y_min, x_max, y_max = core_area(layout, sizes)
    width = x_max - x_min
    height = y_max - y_min
    tolerance = limits["aspect_tolerance"]
    checker.expect(abs(width / height - TARGET_ASPECT) <= tolerance,
                   f"core {width:.2f} x {height:.2f} um, ratio {width / height:.3f} (target {TARGET_ASPECT} +- {tolerance})")
    die_x_min, die_y_min, die_x_max, die_y_max = layout.die
    checker.expect(die_x_min < x_min and die_y_min < y_min and die_x_max > x_max and die_y_max > y_max,
                   f"die {die_x_max - die_x_min:.2f} x {die_y_max - die_y_min:.2f} um around the core")
    check_inside_die(checker, layout)


def check_inside_die(checker, layout):
    die_x_min, die_y_min, die_x_max, die_y_max = layout.die
    outside = [(net, layer, shape) for net, layer, shape in layout.special_shapes
               if shape[0] < die_x_min - 1e-4 or shape[1] < die_y_min - 1e-4
               or shape[2] > die_x_max + 1e-4 or shape[3] > die_y_max + 1e-4]
    checker.expect(not outside, "supply shapes inside the die"
                   + (f": {len(outside)}, such as {outside[0]}" if outside else ""))
    outside = [(name, layer, shape) for name, layer, shape in layout.pin_shapes
               if shape[0] < die_x_min - 1e-4 or shape[1] < die_y_min - 1e-4
               or shape[2] > die_x_max + 1e-4 or shape[3] > die_y_max + 1e-4]
    checker.expect(bool(layout.pin_shapes) and not outside,
                   f"{len(layout.pin_shapes)} pin shapes inside the die"
                   + (f": {len(outside)} not, such as {outside[0]}" if outside else ""))


def check_macros(checker, layout, sizes, halo, limits):
    kinds = limits["macro_kinds"]
    boxes = macro_boxes(layout, sizes, kinds.values())
    expected = NORTH_ORDER + SOUTH_MACROS
    checker.expect(sorted(boxes) == sorted(expected),
                   f"macros found: {', '.join(sorted(boxes))}")
    if sorted(boxes) != sorted(expected):
        return
    x_min, y_min, x_max, y_max = core_area(layout, sizes)
    for prefix, (name, master, orientation, box) in sorted(boxes.items()):
        wanted = kinds.get(re.sub(r"\d+$", "", prefix))
        checker.expect(master == wanted, f"{name} is a {master} (expected {wanted})")
        checker.expect(orientation in ("N", "FN"), f"{name} orientation {orientation}")
    north = sorted(NORTH_ORDER, key=lambda p: boxes[p][3][0])
    checker.expect(north == NORTH_ORDER, f"north edge west to east: {' '.join(north)}")
    for prefix in NORTH_ORDER:
        checker.expect(abs(boxes[prefix][3][3] - y_max) < 1e-3, f"{prefix} flush with the north edge")
    checker.expect(abs(boxes["u_bank0"][3][0] - x_min) < 1e-3, "u_bank0 flush with the west edge")
    for prefix in SOUTH_MACROS:
        checker.expect(abs(boxes[prefix][3][1] - y_min) < 1e-3, f"{prefix} flush with the south edge")
    checker.expect(abs(boxes["u_queue"][3][2] - x_max) < 1e-3, "u_queue flush with the east edge")
    cross_west = boxes["u_cross0"][3][0]
    cross_east = boxes["u_cross1"][3][2]
    own_center = (boxes["u_own"][3][0] + boxes["u_own"][3][2]) / 2
    checker.expect(cross_west <= own_center <= cross_east, "u_own under the cross store")
    checker.expect(boxes["u_queue"][3][0] > boxes["u_own"][3][2], "u_queue east of u_own")
    check_keepouts(checker, layout, sizes, boxes, halo, kinds.values())


def check_keepouts(checker, layout, sizes, boxes, halo, macro_masters):
    x_min, y_min, x_max, y_max = core_area(layout, sizes)
    for prefix, (name, master, orientation, (x1, y1, x2, y2)) in sorted(boxes.items()):
        wanted = (max(x_min, x1 - halo), max(y_min, y1 - halo), min(x_max, x2 + halo), min(y_max, y2 + halo))
        covered = any(owner == name and r[0] <= wanted[0] + 1e-3 and r[1] <= wanted[1] + 1e-3
                      and r[2] >= wanted[2] - 1e-3 and r[3] >= wanted[3] - 1e-3
                      for owner, r in layout.placement_blockages)
        checker.expect(covered, f"{name} keep-out of {halo} um")
        inside = [cell for cell, (cell_master, location) in layout.components.items()
                  if location and cell_master in sizes and cell_master not in macro_masters
                  and wanted[0] + 1e-3 < location[0] + sizes[cell_master][0] and location[0] < wanted[2] - 1e-3
                  and wanted[1] + 1e-3 < location[1] + sizes[cell_master][1] and location[1] < wanted[3] - 1e-3]
        checker.expect(not inside, f"{name} keep-out holds no cell"
                       + (f" ({len(inside)}, such as {inside[0]})" if inside else ""))


def pin_edges(layout, edge_of):
    """Signal pins against the edge that edge_of gives for a pin's bus name."""
    x_min, y_min, x_max, y_max = layout.die
    count = 0
    wrong = []
    unplaced = []
    unmatched = []
    for name, (layer, location, supply) in sorted(layout.pins.items()):
        if supply:
            continue
        count += 1
        edges = edge_of(re.sub(r"\[\d+\]$", "", name))
        if len(edges) != 1:
            unmatched.append(name)
            continue
        if location is None:
            unplaced.append(name)
            continue
        x, y = location
        distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        actual = min(distances, key=distances.get)
        if actual != edges[0] or distances[actual] > 0.5:
            wrong.append((name, actual, edges[0]))
    return count, wrong, unplaced, unmatched


def check_pin_layers(checker, layout, limits):
    lowest, highest = limits["layer_range"]
    layers = sorted({layer for layer, _, supply in layout.pins.values() if not supply and layer})
    checker.expect(all(lowest <= layer_number(layer) <= highest for layer in layers),
                   f"signal pins on {', '.join(layers)}")


def check_pins(checker, layout, limits):
    _, wrong, unplaced, unmatched = pin_edges(
        layout, lambda base: [side for pattern, side in PIN_SIDES if re.search(pattern, base)])
    wrong = [f"{name} on {actual} (expected {wanted})" for name, actual, wanted in wrong]
    checker.expect(not unmatched, "every port has a side" + (f": missing {unmatched[:5]}" if unmatched else ""))
    checker.expect(not unplaced, "every port is placed" + (f": missing {unplaced[:5]}" if unplaced else ""))
    checker.expect(not wrong, "ports on their sides" + (f": {'; '.join(wrong[:5])}" if wrong else ""))
    check_pin_layers(checker, layout, limits)


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else -1


def check_band_metal(checker, layout, bands):
    """No M7, V6 or V7 shape and no M7 pin across any band, each band an x range."""
    intruders = [(net, layer, shape) for net, layer, shape in layout.special_shapes + layout.wiring
                 if layer in ("M7", "V6", "V7") and any(shape[0] < b[1] - 1e-4 and shape[2] > b[0] + 1e-4
                                                        for b in bands)]
    pins = [name for name, (layer, location, _) in layout.pins.items() if layer == "M7"]
    checker.expect(not intruders and not pins,
                   "no block metal in the M7 bands"
                   + (f": {len(intruders)} shapes, such as {intruders[0]}" if intruders else "")
                   + (f": pins {pins[:3]}" if pins else ""))


def check_m7_bands(checker, layout, band_tracks):
    x_min, y_min, x_max, y_max = layout.die
    tracks = layout.tracks.get(("X", "M7"), [])
    checker.expect(bool(tracks), f"{len(tracks)} vertical M7 tracks")
    if not tracks:
        return
    bands = sorted(r for layer, r in layout.layer_blockages
                   if layer == "M7" and r[1] <= y_min + 1e-3 and r[3] >= y_max - 1e-3)
    reserved = sum(1 for x in tracks if any(b[0] < x < b[2] for b in bands))
    checker.expect(3 * reserved >= len(tracks),
                   f"M7 bands reserve {reserved} of {len(tracks)} tracks ({100.0 * reserved / len(tracks):.1f} %)")
    starts = [b[0] for b in bands[1:]]
    pitches = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
    checker.expect(len(pitches) == 1, f"M7 bands at a fixed pitch ({', '.join(map(str, sorted(pitches)))} um)")
    widths = {sum(1 for x in tracks if b[0] < x < b[2]) for b in bands[1:-1]}
    checker.expect(widths == {band_tracks}, f"M7 bands of {band_tracks} tracks ({sorted(widths)})")
    check_band_metal(checker, layout, [(b[0], b[2]) for b in bands])


def check_routing_layers(checker, flow_dir, layout, limits):
    lowest, highest = limits["layer_range"]
    ranges = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            ranges += re.findall(r"^\s*set_routing_layers .*-signal (\S+)", handle.read(), re.M)
    # The metal ECO routes its changed nets on a narrower range inside them
    def inside(setting):
        match = re.fullmatch(r"M(\d+)-M(\d+)", setting)
        return bool(match) and lowest <= int(match.group(1)) <= int(match.group(2)) <= highest

    checker.expect(limits["signal_layers"] in ranges and all(inside(setting) for setting in ranges),
                   f"signal routing layers in the flow: {', '.join(sorted(set(ranges))) or 'none set'}")
    layers = {layer for _, layer, _ in layout.wiring if layer.startswith("M")}
    checker.expect(all(lowest <= layer_number(layer) <= highest for layer in layers),
                   f"signal wiring on {', '.join(sorted(layers)) or 'no layer yet'}")


def rule_input(master):
    for pattern, pin in PASS_THROUGH_INPUT:
        if re.match(pattern, master):
            return pin
    return None


def check_chains(checker, layout, chain_path, count=CORE_CHAINS + 1, spare_links=None):
    spare_links = spare_links or {}
    if not os.path.exists(chain_path):
        checker.expect(False, f"chain file {chain_path} exists")
        return
    chains = {}
    current = None
    with open(chain_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                _, number, clock, length, scan_in, scan_out = line.split()
                current = int(number)
                chains[current] = {"clock": clock, "length": int(length), "in": scan_in, "out": scan_out, "flops": []}
            else:
                chains[current]["flops"].append(line.strip())
    last = count - 1
    checker.expect(sorted(chains) == list(range(count)), f"{len(chains)} chains")
    if sorted(chains) != list(range(count)):
        return
    checker.expect(all(chains[k]["clock"] == "clk" for k in range(last))
                   and chains[last]["clock"] == "pclk", f"chains 0 to {last - 1} on clk and {last} on pclk")
    lengths = [len(chains[k]["flops"]) for k in range(last)]
    checker.expect(max(lengths) - min(lengths) <= 1, f"clk chains balanced ({min(lengths)} to {max(lengths)} flops)")
    checker.expect(all(len(c["flops"]) == c["length"] for c in chains.values()), "chain lengths match their lists")

    pin_net = {}
    driver = {}
    for net, pins in layout.net_pins.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            master = layout.components.get(inst, (None, None))[0]
            if inst != "PIN" and master and pin in ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"):
                driver[net] = (inst, master)
        for inst, pin in pins:
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))

    def source(net, depth=0):
        while net in driver and depth < 64:
            inst, master = driver[net]
            if inst == "PIN":
                return ("PIN", master)
            follow = rule_input(master)
            if follow is None:
                return (inst, master)
            net = pin_net.get((inst, follow))
            depth += 1
        return (None, None)

    listed = [flop for c in chains.values() for flop in c["flops"]]
    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    checker.expect(len(listed) == len(set(listed)), "no flop in two chains")
    checker.expect(set(listed) == scan_flops, f"chains hold all {len(scan_flops)} scan flops ({len(set(listed))} listed)")

    # A spare flop that a metal change links into a chain stands between two
    # listed flops: the next one shifts from it, and its multiplexer takes
    # the scan bit from the one before
    def through_spare(flop, previous):
        spare = source(pin_net.get((flop, "SI")))[0]
        if spare not in spare_links:
            return False
        mux = spare_links[spare]
        if source(pin_net.get((spare, "D")))[0] != mux:
            return False
        inputs = [pin for inst, pin in pin_net if inst == mux and pin not in ("Y",)]
        return any(source(pin_net.get((mux, pin)))[0:1] == previous[0:1] for pin in inputs)

    broken = []
    for number, chain in sorted(chains.items()):
        previous = ("PIN", chain["in"])
        for flop in chain["flops"]:
            if through_spare(flop, previous):
                pass
            elif source(pin_net.get((flop, "SI")))[0:1] != previous[0:1] or \
                    (previous[0] == "PIN" and source(pin_net.get((flop, "SI"))) != previous):
                broken.append(f"chain {number} at {flop}")
                break
            clock = source(pin_net.get((flop, "CLK")))
            if clock != ("PIN", chain["clock"]):
                broken.append(f"chain {number}: {flop} clocked from {clock}")
                break
            enable = source(pin_net.get((flop, "SE")))
            if enable != ("PIN", "scan_en"):
                broken.append(f"chain {number}: {flop} enabled from {enable}")
                break
            previous = (flop,)
        else:
            if source(pin_net.get(("PIN", chain["out"])))[0] != previous[0]:
                broken.append(f"chain {number} does not reach {chain['out']}")
            last = chain["flops"][-1]
            origin, origin_master = source(pin_net.get((last, "D")))
            if origin and origin != "PIN" and origin_master.startswith(("SDF", "DFF")):
                if source(pin_net.get((origin, "CLK"))) != ("PIN", chain["clock"]):
                    broken.append(f"chain {number} ends on the synchroniser stage {last}")
    checker.expect(not broken, "chains connected from scan_in to scan_out"
                   + (f": {'; '.join(broken[:4])}" if broken else ""))


# ----------------------------------------------------------------------------
# Checks of a level that gives its floorplan in a settings file
# ----------------------------------------------------------------------------

TABLE_ORIENTATIONS = {"R0": "N", "MY": "FN"}
EDGES = ("north", "south", "east", "west")


def read_limits(settings):
    """Tolerances, signal layers and macro masters of the checks, from a level's settings or release 1.1's."""
    return {
        "utilization_tolerance": settings.number("utilization_tolerance"),
        "aspect_tolerance":      settings.number("aspect_tolerance"),
        "signal_layers":         settings.word("signal_layers"),
        "layer_range":           settings.layer_range("signal_layers"),
        "macro_kinds":           dict(settings.rows("macro_kinds", 2)),
        "macro_masters":         settings.words("macro_masters"),
    }


def read_level(path):
    """Every setting that the level's checks use, so that a missing one fails before any check."""
    settings = check_settings(path)
    level = {
        "core_size":   settings.numbers("core_size", 2),
        "margin":      settings.number("margin"),
        "utilization": settings.number("utilization"),
        "aspect":      settings.number("aspect"),
        "halo":        settings.number("halo"),
        "macros":      settings.rows("macros", 5),
        "pin_edges":   settings.rows("pin_edges", 2),
        "band_tracks": settings.integer("band_tracks"),
        "band_period": settings.integer("band_period"),
        "scan_chains": settings.integer("scan_chains"),
        "limits":      read_limits(settings),
    }
    for row in level["macros"]:
        try:
            float(row[3]), float(row[4])
        except ValueError:
            raise SettingsError(f"{path}: macro {row[0]} has no numeric position") from None
    return level


def read_lef_macros(platform_dir):
    """Block masters of the kit and the centre of each signal pin, from the lower left corner."""
    macros = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if not re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body)]
                pins[pin] = None
                if rects:
                    pins[pin] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                 (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            macros[name] = pins
    if not macros:
        raise SystemExit(f"FAIL no block LEF views found under {platform_dir}")
    return macros


def close(first, second):
    return all(abs(a - b) < 1e-3 for a, b in zip(first, second))


def check_level_outline(checker, floorplan, layout, sizes, level):
    core_width, core_height = level["core_size"]
    margin = level["margin"]
    die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
    checker.expect(close(layout.die, die),
                   f"die {layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um "
                   f"(settings {die[2]:.2f} x {die[3]:.2f})")

    core = core_area(layout, sizes)
    width, height = core[2] - core[0], core[3] - core[1]
    checker.expect(close(core, (margin, margin, margin + core_width, margin + core_height)),
                   f"core {width:.2f} x {height:.2f} um from ({core[0]:.2f}, {core[1]:.2f}) "
                   f"(settings {core_width:.2f} x {core_height:.2f} um from a {margin:g} um margin)")

    target = 100.0 * level["utilization"]
    value = utilization(floorplan, sizes)
    tolerance = level["limits"]["utilization_tolerance"]
    checker.expect(abs(value - target) <= tolerance,
                   f"utilization after the scan swap {value:.2f} % (target {target:.1f} +- {tolerance})")
    tolerance = level["limits"]["aspect_tolerance"]
    checker.expect(abs(width / height - level["aspect"]) <= tolerance,
                   f"core ratio {width / height:.4f} (target {level['aspect']:g} +- {tolerance})")
    check_inside_die(checker, layout)


def check_level_macros(checker, layout, sizes, level, lef_macros):
    margin = level["margin"]
    placed = {name: (master, location) for name, (master, location) in layout.components.items()
              if master in lef_macros}
    owners = {name: [row[0] for row in level["macros"] if re.match(rf"{re.escape(row[0])}[./]", name)]
              for name in placed}
    rows = {row[0]: [name for name, owner in owners.items() if owner == [row[0]]] for row in level["macros"]}
    strays = sorted(f"{name} is a {master}" for name, (master, _) in placed.items()
                    if master not in level["limits"]["macro_masters"])
    matched = all(len(owner) == 1 for owner in owners.values()) and all(len(names) == 1 for names in rows.values())
    checker.expect(matched and not strays, f"macros found: {', '.join(sorted(placed))} (table {', '.join(rows)})"
                   + (f": {strays[0]}, not one of the macro masters" if strays else ""))
    if not matched:
        return

    boxes = {}
    pins_checked = 0
    off_track = []
    m4_tracks = {round(y * layout.dbu) for y in layout.tracks.get(("Y", "M4"), [])}
    for prefix, master, orientation, x, y in level["macros"]:
        name = rows[prefix][0]
        placed_master, location = placed[name]
        checker.expect(placed_master == master, f"{name} is a {placed_master} (table {master})")
        if location is None:
            checker.expect(False, f"{name} is placed")
            continue
        wanted = TABLE_ORIENTATIONS.get(orientation)
        checker.expect(wanted is not None, f"{prefix} table orientation {orientation} (R0 or MY)")
        core_x, core_y = location[0] - margin, location[1] - margin
        checker.expect(close((core_x, core_y), (float(x), float(y))) and location[2] == wanted,
                       f"{prefix} at its table position and orientation (x {core_x:.3f} y {core_y:.3f} "
                       f"{location[2]} in the core, table x {float(x):.3f} y {float(y):.3f} {wanted or orientation})")
        width, height = sizes[placed_master]
        boxes[prefix] = (name, placed_master, location[2], (location[0], location[1],
                                                             location[0] + width, location[1] + height))

        # Only N and FN keep a pin's height, so only they are measured
        if location[2] not in ("N", "FN"):
            off_track.append(f"{name} in {location[2]}")
            continue
        for pin, centre in sorted(lef_macros[placed_master].items()):
            pins_checked += 1
            if centre is None:
                off_track.append(f"{name}/{pin} with no rectangle in its LEF view")
            elif round((location[1] + centre[1]) * layout.dbu) not in m4_tracks:
                off_track.append(f"{name}/{pin} at y {location[1] + centre[1]:.4f}")

    orientations = sorted({location[2] for _, location in placed.values() if location})
    checker.expect(set(orientations) <= {"N", "FN"}, f"macro orientations {', '.join(orientations)} (N or FN only)")
    checker.expect(bool(m4_tracks) and pins_checked > 0 and not off_track,
                   f"{pins_checked} macro pin centres on the {len(m4_tracks)} M4 tracks"
                   + (f": {len(off_track)} not, such as {off_track[0]}" if off_track else ""))
    check_keepouts(checker, layout, sizes, boxes, level["halo"], set(lef_macros))


def check_level_pins(checker, layout, level):
    unknown = sorted({edge for _, edge in level["pin_edges"] if edge not in EDGES})
    checker.expect(not unknown, f"pin edges of the settings among {', '.join(EDGES)}"
                   + (f": not {', '.join(unknown)}" if unknown else ""))
    signal_pins, wrong, unplaced, unmatched = pin_edges(
        layout, lambda base: sorted({edge for pattern, edge in level["pin_edges"]
                                     if fnmatch.fnmatchcase(base, pattern)}))
    wrong = [f"{name} on {actual} (settings: {wanted})" for name, actual, wanted in wrong]
    checker.expect(not unmatched, f"every signal pin has one edge in the settings"
                   + (f": not {unmatched[:5]}" if unmatched else ""))
    checker.expect(not unplaced, "every signal pin is placed" + (f": not {unplaced[:5]}" if unplaced else ""))
    checker.expect(signal_pins > 0 and not wrong, f"signal pins on their edges"
                   + (f": {'; '.join(wrong[:5])}" if wrong else f" ({signal_pins})"))
    check_pin_layers(checker, layout, level["limits"])


def check_level_bands(checker, layout, level):
    x_min, y_min, x_max, y_max = layout.die
    band_tracks, band_period = level["band_tracks"], level["band_period"]
    tracks = sorted(set(layout.tracks.get(("X", "M7"), [])))
    checker.expect(len(tracks) > 1, f"{len(tracks)} vertical M7 tracks")
    if len(tracks) < 2:
        return
    pitch = tracks[1] - tracks[0]
    expected = []
    for first in range(0, len(tracks), band_period):
        last = min(first + band_tracks, len(tracks)) - 1
        expected.append((max(x_min, tracks[first] - pitch / 2), min(x_max, tracks[last] + pitch / 2)))
    bands = sorted((r[0], r[2]) for layer, r in layout.layer_blockages
                   if layer == "M7" and r[1] <= y_min + 1e-3 and r[3] >= y_max - 1e-3)

    reserved = sum(1 for x in tracks if any(b[0] < x < b[1] for b in expected))
    checker.expect(band_period * reserved >= band_tracks * len(tracks),
                   f"M7 bands reserve {reserved} of {len(tracks)} tracks ({100.0 * reserved / len(tracks):.1f} %)")
    missing = [band for band in expected if not any(close(band, found) for found in bands)]
    extra = [band for band in bands if not any(close(band, wanted) for wanted in expected)]
    checker.expect(not missing and not extra,
                   f"{len(bands)} M7 bands of {band_tracks} tracks every {band_period} tracks from the west edge "
                   f"({len(expected)} expected)"
                   + (f": missing {missing[0][0]:.3f} to {missing[0][1]:.3f} um" if missing else "")
                   + (f": extra {extra[0][0]:.3f} to {extra[0][1]:.3f} um" if extra else ""))

    check_band_metal(checker, layout, expected)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def flow_setting(flow_dir, name):
    with open(os.path.join(flow_dir, "floorplan.tcl")) as handle:
        match = re.search(rf"^set {name}\s+(\S+)", handle.read(), re.M)
    if not match:
        raise SystemExit(f"FAIL the floorplan script sets no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="DEF after placement")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--settings", help="settings file of a level, which gives its outline, macros, pins, "
                                           "bands and chains in place of release 1.1's")
    parser.add_argument("--spare-map", help="spare map of a metal change, whose linked spare flops join chains")
    options = parser.parse_args()

    for path in (options.placed, options.floorplan):
        if not os.path.exists(path):
            print(f"FAIL {path} is missing")
            print("0 passed, 1 failed")
            return 1

    if options.settings:
        try:
            level = read_level(options.settings)
        except SettingsError as error:
            print(f"FAIL {error}")
            print("0 passed, 1 failed")
            return 1

    spare_links = {}
    if options.spare_map:
        if not os.path.exists(options.spare_map):
            print(f"FAIL {options.spare_map} is missing")
            print("0 passed, 1 failed")
            return 1
        with open(options.spare_map) as handle:
            for line in handle:
                fields = line.split("#", 1)[0].split()
                if fields[:1] == ["link"] and len(fields) == 3:
                    spare_links[fields[1]] = fields[2]
        if not spare_links:
            print(f"FAIL {options.spare_map} links no spare flop into a chain")
            print("0 passed, 1 failed")
            return 1

    sizes = read_lef_sizes(options.platform)
    layout = Def(options.placed)
    floorplan = Def(options.floorplan)

    if options.settings:
        checker = Checker()
        check_level_outline(checker, floorplan, layout, sizes, level)
        check_level_macros(checker, layout, sizes, level, read_lef_macros(options.platform))
        check_level_pins(checker, layout, level)
        check_level_bands(checker, layout, level)
        check_routing_layers(checker, options.flow, layout, level["limits"])
        check_chains(checker, layout, options.chains, level["scan_chains"])
        print(f"{checker.passes} passed, {checker.failures} failed")
        return 1 if checker.failures else 0

    halo = flow_setting(options.flow, "halo")
    band_tracks = int(flow_setting(options.flow, "band_tracks"))
    limits = read_limits(check_settings())

    checker = Checker()
    check_outline(checker, floorplan, layout, sizes, limits)
    check_macros(checker, layout, sizes, halo, limits)
    check_pins(checker, layout, limits)
    check_m7_bands(checker, layout, band_tracks)
    check_routing_layers(checker, options.flow, layout, limits)
    check_chains(checker, layout, options.chains, spare_links=spare_links)

    print(f"{checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
