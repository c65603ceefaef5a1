#!/usr/bin/env python3
# ============================================================================
# check_pins.py    Signal pins of a layout against a reference
# ============================================================================

import argparse
import os
import re
import sys

from pin_table import EDGE_ORDER, EDGE_NAMES, read_pins

EDGE_WORDS = {name.lower(): edge for edge, name in EDGE_NAMES.items()}
ALONG_AXIS = {"W": "y", "E": "y", "S": "x", "N": "x"}

TABLE_HEAD = re.compile(r"^The (\d+) pins of the (\w+) edge, on ([\w, ]+), are listed below in order of "
                        r"increasing ([xy])\. Each position is the centre of the pin shape "
                        r"\((\d+\.\d+) x (\d+\.\d+) um\) from the block's origin\.$")
TABLE_RULE = re.compile(r"^=+(  =+){3}$")
TABLE_ROW  = re.compile(r"^(\d+)\s+(\S+)\s+(input|output|inout)\s+(-?\d+\.\d{3})$")


class Pin:
    def __init__(self, name, edge, direction, layer, along, depth, size):
        self.name = name
        self.edge = edge
        self.direction = direction
        self.layer = layer
        self.along = along
        self.depth = depth
        self.size = size


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def um(value):
    return f"{value:.3f}"


# ============================================================================
# Readers
# ============================================================================

def def_pins(path):
    """Pins of a DEF with the centre along their edge and the gap between shape and edge."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        head = handle.read(1 << 20)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M)
    if not units or not die:
        fail(f"{path} gives no units or die area in its header")
    left, bottom, right, top = [int(value) / int(units.group(1)) for value in die.groups()]

    pins = {}
    for edge, name, direction, layer, x, y, width, height in read_pins(path):
        gap = {"W": x - width / 2 - left, "E": right - x - width / 2,
               "S": y - height / 2 - bottom, "N": top - y - height / 2}[edge]
        along = y if edge in "WE" else x
        pins[name] = Pin(name, edge, direction, layer, um(along), um(gap), f"{um(width)} x {um(height)}")
    if not pins:
        fail(f"{path} holds no signal pins")
    return pins


def table_pins(path):
    """Pins of a generated pin list, which gives one layer and one shape for each edge."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()

    pins = {}
    edge = None
    rules = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith(".. "):
            continue
        head = TABLE_HEAD.match(line)
        if head:
            if edge is not None:
                fail(f"{path}:{number}: the table of the {EDGE_NAMES[edge].lower()} edge is not closed")
            count, word, layers, axis, width, height = head.groups()
            edge = EDGE_WORDS.get(word)
            if edge is None or axis != ALONG_AXIS[edge]:
                fail(f"{path}:{number}: unparsed edge {word} along {axis}")
            layers = layers.split(", ")
            if len(layers) != 1:
                fail(f"{path}:{number}: the {word} edge holds pins on {', '.join(layers)}, so the list gives "
                     f"no layer for each pin; compare with a DEF instead")
            expected, layer, size, rules, order = int(count), layers[0], f"{width} x {height}", 0, []
            continue
        if edge is None:
            fail(f"{path}:{number}: unparsed line: {line}")
        if TABLE_RULE.match(line):
            rules += 1
            if rules == 3:
                if len(order) != expected:
                    fail(f"{path}: the {EDGE_NAMES[edge].lower()} edge lists {len(order)} pins, not {expected}")
                edge = None
            continue
        row = TABLE_ROW.match(line)
        if rules == 1 and line.split() == ["Order", "Pin", "Direction", f"{ALONG_AXIS[edge]}", "(um)"]:
            continue
        if rules != 2 or not row or int(row.group(1)) != len(order) + 1:
            fail(f"{path}:{number}: unparsed line: {line}")
        _, name, direction, along = row.groups()
        if name in pins:
            fail(f"{path}:{number}: {name} is listed twice")
        order.append(name)
        pins[name] = Pin(name, edge, direction, layer, along, um(0), size)
    if edge is not None:
        fail(f"{path}: the table of the {EDGE_NAMES[edge].lower()} edge is not closed")
    if not pins:
        fail(f"{path} lists no pins")
    return pins


# ============================================================================
# Comparison
# ============================================================================

def differences(pins, reference):
    found = []
    for name in sorted(set(reference) - set(pins)):
        found.append(f"{name} is missing")
    for name in sorted(set(pins) - set(reference)):
        found.append(f"{name} is not in the reference")

    for name in sorted(set(pins) & set(reference)):
        pin, wanted = pins[name], reference[name]
        if pin.edge != wanted.edge:
            found.append(f"{name} on the {EDGE_NAMES[pin.edge].lower()} edge, "
                         f"not the {EDGE_NAMES[wanted.edge].lower()} edge")
            continue
        axis = ALONG_AXIS[pin.edge]
        if pin.along != wanted.along:
            found.append(f"{name} at {axis} {pin.along} um, not {wanted.along} um")
        if pin.depth != wanted.depth:
            found.append(f"{name} {pin.depth} um inside the {EDGE_NAMES[pin.edge].lower()} edge, "
                         f"not {wanted.depth} um")
        if pin.layer != wanted.layer:
            found.append(f"{name} on {pin.layer}, not {wanted.layer}")
        if pin.size != wanted.size:
            found.append(f"{name} is {pin.size} um, not {wanted.size} um")
        if pin.direction != wanted.direction:
            found.append(f"{name} is an {pin.direction}, not an {wanted.direction}")

    # Pins at one position sort by name, so that a tie reads the same on both sides
    for edge in EDGE_ORDER:
        def order(table):
            chosen = [pin for pin in table.values() if pin.edge == edge]
            return [pin.name for pin in sorted(chosen, key=lambda pin: (float(pin.along), pin.name))]
        seen, wanted = order(pins), order(reference)
        if seen == wanted:
            continue
        index = next((index for index, pair in enumerate(zip(seen, wanted)) if pair[0] != pair[1]),
                     min(len(seen), len(wanted)))
        here = seen[index] if index < len(seen) else "nothing"
        there = wanted[index] if index < len(wanted) else "nothing"
        found.append(f"order along the {EDGE_NAMES[edge].lower()} edge differs from position {index + 1}: "
                     f"{here} in place of {there}")
    return found


def summary(pins):
    counts = [f"{sum(pin.edge == edge for pin in pins.values())} {EDGE_NAMES[edge].lower()}"
              for edge in EDGE_ORDER if any(pin.edge == edge for pin in pins.values())]
    return ", ".join(counts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF whose signal pins are checked")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--table", help="pin list generated by pin_table.py")
    reference.add_argument("--reference", help="DEF of the release whose pins are kept")
    options = parser.parse_args()

    pins = def_pins(options.layout)
    source = options.table or options.reference
    wanted = table_pins(options.table) if options.table else def_pins(options.reference)
    found = differences(pins, wanted)

    for line in found[:20]:
        print(f"FAIL {line}")
    if len(found) > 20:
        print(f"FAIL {len(found) - 20} more differences")
    if found:
        print(f"FAIL pins of {options.layout}: {len(found)} differences from {source}")
        return 1
    print(f"PASS pins of {options.layout}: {len(pins)} signal pins ({summary(pins)}) with the names, directions, "
          f"layers, positions, shapes and order of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
