#!/usr/bin/env python3
# ============================================================================
# bump_sources.py    Sign-off bump sources from the power stage's reports
# ============================================================================

import argparse
import os
import re
import sys

BUMP_PITCH    = 40.0
PAD_SIZE      = 16.0
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)
SUPPLY_LAYER  = "M9"
TOLERANCE     = 1e-3
MARKER        = "# Written by scripts/bump_sources.py"


class Unusable(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_bumps(path):
    bumps = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["net", "x_um", "y_um"]:
        raise Unusable(f"{path} does not start with the header 'net x_um y_um'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("VDD", "VSS"):
            raise Unusable(f"{path}:{number}: unparsed line: {line}")
        bumps.append((fields[0], float(fields[1]), float(fields[2])))
    return bumps


def read_points(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = [field.strip() for field in line.split(",")]
            try:
                x, y, width, voltage = (float(field) for field in fields)
            except ValueError:
                raise Unusable(f"{path}:{number}: unparsed line: {line.strip()}") from None
            points.append((x, y, width, voltage))
    if not points:
        raise Unusable(f"{path} holds no points")
    return points


def read_straps(path):
    """Die and the supply-layer stripes of each supply net, as boxes in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = tuple(int(value) / units for value in
                re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Unusable(f"{path} has no SPECIALNETS section")
    straps = {}
    for net, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        boxes = []
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body):
            if layer != SUPPLY_LAYER:
                continue
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            across_x = half if x1 == x2 else 0
            across_y = half if y1 == y2 else 0
            boxes.append(((min(x1, x2) - across_x) / units, (min(y1, y2) - across_y) / units,
                          (max(x1, x2) + across_x) / units, (max(y1, y2) + across_y) / units))
        straps[net] = boxes
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise Unusable(f"{path} gives {net} no {SUPPLY_LAYER} stripes")
    return die, straps


# ============================================================================
# Checks
# ============================================================================

def check_grid(bumps, die):
    columns = sorted({round(x, 3) for _, x, _ in bumps})
    rows = sorted({round(y, 3) for _, _, y in bumps})
    problems = []
    for name, values, low, high in (("columns", columns, die[0], die[2]), ("rows", rows, die[1], die[3])):
        steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
        if steps and steps != {BUMP_PITCH}:
            problems.append(f"{name} {values} are not {BUMP_PITCH:g} um apart")
        if abs((values[0] + values[-1]) / 2 - (low + high) / 2) > TOLERANCE:
            problems.append(f"{name} are not centred on the die")
    wanted = {(column, row): "VDD" if (column + row) % 2 == 0 else "VSS"
              for column in range(len(columns)) for row in range(len(rows))}
    found = {}
    for net, x, y in bumps:
        found.setdefault((columns.index(round(x, 3)), rows.index(round(y, 3))), []).append(net)
    for place, net in sorted(wanted.items()):
        if found.get(place) != [net]:
            problems.append(f"bump at column {place[0]} and row {place[1]} is {found.get(place)}, not {net}")
    return problems, columns, rows


def on_strap(x, y, box):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def check_points(net, points, bumps, straps, die):
    problems = []
    half = PAD_SIZE / 2
    for x, y, width, _ in points:
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            problems.append(f"{net} point ({x:.3f}, {y:.3f}) lies outside the die")
        boxes = [box for box in straps[net] if on_strap(x, y, box)]
        if not boxes:
            problems.append(f"{net} point ({x:.3f}, {y:.3f}) lies on no {SUPPLY_LAYER} strap of {net}")
        elif not any(abs((box[0] + box[2]) / 2 - x) < TOLERANCE and abs(box[2] - box[0] - width) < TOLERANCE
                     for box in boxes):
            problems.append(f"{net} point ({x:.3f}, {y:.3f}) is not at the centre of its {width:g} um strap")
        if not any(bump_net == net and abs(x - bump_x) <= half + width / 2
                   and any(abs(y - bump_y - offset) < TOLERANCE for offset in POINT_OFFSETS)
                   for bump_net, bump_x, bump_y in bumps):
            problems.append(f"{net} point ({x:.3f}, {y:.3f}) belongs to no {net} pad")

    # Every strap under a pad takes its four points
    for bump_net, bump_x, bump_y in bumps:
        if bump_net != net:
            continue
        for box in straps[net]:
            if box[2] < bump_x - half or box[0] > bump_x + half:
                continue
            centre = (box[0] + box[2]) / 2
            for offset in POINT_OFFSETS:
                if not any(abs(x - centre) < TOLERANCE and abs(y - bump_y - offset) < TOLERANCE
                           for x, y, _, _ in points):
                    problems.append(f"{net} pad at ({bump_x:.2f}, {bump_y:.2f}) has no point at "
                                    f"({centre:.3f}, {bump_y + offset:.3f})")
    return problems


# ============================================================================
# Table
# ============================================================================

def table(points, columns, rows, layout, reports):
    lines = [
        f"{MARKER} from the bump reports in",
        f"# {reports}, every point on an {SUPPLY_LAYER} strap of its net in",
        f"# {layout}. Bumps in {len(columns)} columns at x {columns[0]:g} to {columns[-1]:g} um",
        f"# and {len(rows)} rows at y {rows[0]:g} to {rows[-1]:g} um.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        entries = [f'["{SUPPLY_LAYER}", {x:.3f}, {y:.3f}]' for x, y, _, _ in points[net]]
        for start in range(0, len(entries), len(POINT_OFFSETS)):
            lines.append("  " + ", ".join(entries[start:start + len(POINT_OFFSETS)]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def replace_table(path, text):
    with open(path) as handle:
        config = handle.read()
    match = re.search(rf"^{re.escape(MARKER)}.*?^sources\.VSS = \[.*?^\]\n", config, re.S | re.M)
    if not match:
        raise Unusable(f"{path} holds no table that starts with '{MARKER}'")
    with open(path, "w") as handle:
        handle.write(config[:match.start()] + text + config[match.end():])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_dir", help="layout folder whose reports/ holds the power stage's bump files")
    parser.add_argument("--def", dest="layout", help="DEF with the grid (default: 3_pdn.def of the folder)")
    parser.add_argument("--into", help="sign-off configuration whose generated table is replaced")
    parser.add_argument("-o", "--output", help="file for the table (default: standard output)")
    options = parser.parse_args()

    reports = os.path.join(options.pnr_dir, "reports")
    layout = options.layout or os.path.join(options.pnr_dir, "3_pdn.def")
    try:
        for path in [layout] + [os.path.join(reports, name) for name in ("bumps.txt", "bumps_VDD.csv", "bumps_VSS.csv")]:
            if not os.path.exists(path):
                raise Unusable(f"{path} is missing")
        bumps = read_bumps(os.path.join(reports, "bumps.txt"))
        points = {net: read_points(os.path.join(reports, f"bumps_{net}.csv")) for net in ("VDD", "VSS")}
        die, straps = read_straps(layout)
        problems, columns, rows = check_grid(bumps, die)
        for net in ("VDD", "VSS"):
            problems += check_points(net, points[net], bumps, straps, die)
        if problems:
            for problem in problems[:10]:
                print(f"FAIL {problem}", file=sys.stderr)
            raise Unusable(f"{len(problems)} problems in the bump sources")
        text = table(points, columns, rows, layout, reports)
        if options.into:
            replace_table(options.into, text)
        elif options.output:
            with open(options.output, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
    except Unusable as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    counts = ", ".join(f"{net} {sum(1 for bump in bumps if bump[0] == net)} pads and {len(points[net])} points"
                       for net in ("VDD", "VSS"))
    print(f"bump sources: {counts}, each on an {SUPPLY_LAYER} strap of its net inside the die", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
