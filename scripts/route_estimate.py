#!/usr/bin/env python3
# ============================================================================
# route_estimate.py    Routing demand of a floorplan by layer and direction
# ============================================================================

import argparse
import re
import sys

PLATFORM = "/opt/orfs/flow/platforms/asap7"
HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M3", "M5", "M7"]

# Buses of the data flow: bits, source, sink. A source or sink is a unit
# (placed as the plan puts it), a macro pin group (instance:pin prefix) or a
# port prefix.
BUSES = [
    (128, "ingest", "u_bank0:wd_in"), (128, "ingest", "u_bank1:wd_in"),
    (128, "ingest", "u_bank2:wd_in"), (128, "ingest", "u_bank3:wd_in"),
    (128, "u_bank0:rd_out", "gram"), (128, "u_bank1:rd_out", "gram"),
    (128, "u_bank2:rd_out", "gram"), (128, "u_bank3:rd_out", "gram"),
    (128, "gram", "u_cross0:wd_in"), (128, "gram", "u_cross1:wd_in"),
    (256, "gram", "u_own:wd_in"),
    (128, "u_cross0:rd_out", "prep"), (128, "u_cross1:rd_out", "prep"),
    (256, "u_own:rd_out", "prep"),
    (664, "prep", "select"),
    (160, "select", "prep"),
    (40, "select", "u_queue:wd_in"), (32, "u_queue:rd_out", "queue_port"),
    (40, "gram", "u_queue:wd_in"),
    (140, "snd_", "ingest"), (52, "queue_port", "res_"), (18, "req_", "queue_port"),
]


def read_pin_groups(master):
    with open(f"{PLATFORM}/lef/{master}.lef") as handle:
        text = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    groups = {}
    for match in re.finditer(r"PIN (\w+)(?:\[\d+\])?\n(.*?)END \1", text, re.S):
        rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", match.group(2))
        if rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            groups.setdefault(match.group(1), []).append(((x1 + x2) / 2, (y1 + y2) / 2))
    return float(size.group(1)), float(size.group(2)), groups


def read_floorplan(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"- (u_\w+)\.u_macro (fakeram\w+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\w+)", text):
        macros[name] = (master, float(x) / scale, float(y) / scale, orient)
    pins = {}
    pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for name, x, y in re.findall(r"- (\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin_section, re.S):
        pins[name] = (float(x) / scale, float(y) / scale)
    regions = {}
    region_section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for name, boxes in re.findall(r"- (\w+) ((?:\( \d+ \d+ \) \( \d+ \d+ \) ?)+)", region_section.group(1)):
        values = [float(v) / scale for v in re.findall(r"\d+", boxes)]
        regions[name] = [values[i:i + 4] for i in range(0, len(values), 4)]
    if not macros or not pins or not regions:
        sys.exit(f"route_estimate: {path} lacks macros, pins or regions")
    return die, macros, pins, regions


def centroid(points):
    if not points:
        raise SystemExit("route_estimate: an empty group")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def box_centroid(boxes):
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    x = sum((b[2] - b[0]) * (b[3] - b[1]) * (b[0] + b[2]) / 2 for b in boxes) / area
    y = sum((b[2] - b[0]) * (b[3] - b[1]) * (b[1] + b[3]) / 2 for b in boxes) / area
    return x, y


def locate(name, die, macros, pins, regions, lef):
    if ":" in name:
        instance, group = name.split(":")
        master, x, y, orient = macros[instance]
        width, height, groups = lef[master]
        points = [((width - px) if orient == "FN" else px, py) for px, py in groups[group]]
        px, py = centroid(points)
        return x + px, y + py
    if name.endswith("_"):
        return centroid([xy for pin, xy in pins.items() if pin.startswith(name)])
    if name == "prep":
        return box_centroid(regions["prep_region"])
    if name == "select":
        return box_centroid(regions["select_region"])
    if name == "gram":
        # Under the banks, a quarter of a bank height below the row
        banks = [macros[f"u_bank{i}"] for i in range(4)]
        x = (min(b[1] for b in banks) + max(b[1] for b in banks) + lef["fakeram_256x128"][0]) / 2
        return x, min(b[2] for b in banks) - lef["fakeram_256x128"][1] / 4
    if name in ("ingest", "queue_port"):
        # Beside their ports, 5 um inside the core
        prefix = "snd_" if name == "ingest" else ("res_", "req_")
        x, y = centroid([xy for pin, xy in pins.items() if pin.startswith(prefix)])
        inward = lambda v, low, high: v + 5 if v < low + 3 else (v - 5 if v > high - 3 else v)
        return inward(x, 0, die[2]), inward(y, 0, die[3])
    raise SystemExit(f"route_estimate: no place for {name}")


def bus_demand(path, lef):
    die, macros, pins, regions = read_floorplan(path)
    horizontal = vertical = 0.0
    rows = []
    for bits, source, sink in BUSES:
        x1, y1 = locate(source, die, macros, pins, regions, lef)
        x2, y2 = locate(sink, die, macros, pins, regions, lef)
        rows.append((bits, source, sink, abs(x2 - x1), abs(y2 - y1)))
        horizontal += bits * abs(x2 - x1)
        vertical += bits * abs(y2 - y1)
    return horizontal, vertical, rows


def read_usage(log_path):
    with open(log_path) as handle:
        text = handle.read()
    tables = re.findall(r"Layer\s+Resource\s+Demand\s+Usage \(%\).*?\n-+\n(.*?)\n-+", text, re.S)
    if not tables:
        sys.exit(f"route_estimate: {log_path} has no usage table")
    lengths = re.findall(r"Total wirelength: (\d+) um", text)
    if not lengths:
        sys.exit(f"route_estimate: {log_path} gives no wire length")
    usage = {}
    for line in tables[-1].splitlines():
        fields = line.split()
        usage[fields[0]] = (int(fields[1]), int(fields[2]))
    return usage, float(lengths[-1])


def main():
    parser = argparse.ArgumentParser(description="routing demand of a floorplan against a reference layout")
    parser.add_argument("floorplan", help="DEF of the new floorplan after the scan swap")
    parser.add_argument("--reference", required=True, help="DEF of the reference floorplan after the scan swap")
    parser.add_argument("--reference-route", required=True, help="log of the reference's first global route")
    parser.add_argument("--route", help="log of the new floorplan's first global route, to compare with")
    options = parser.parse_args()

    lef = {m: read_pin_groups(m) for m in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32")}
    reference_h, reference_v, reference_rows = bus_demand(options.reference, lef)
    new_h, new_v, new_rows = bus_demand(options.floorplan, lef)

    print(f"{'bits':>5} {'source':<16} {'sink':<16} {'ref dx':>7} {'ref dy':>7} {'new dx':>7} {'new dy':>7}")
    for (bits, source, sink, rdx, rdy), (_, _, _, ndx, ndy) in zip(reference_rows, new_rows):
        print(f"{bits:>5} {source:<16} {sink:<16} {rdx:7.1f} {rdy:7.1f} {ndx:7.1f} {ndy:7.1f}")
    print(f"bus wire, mm: reference {reference_h / 1e3:.1f} horizontal {reference_v / 1e3:.1f} vertical, "
          f"new {new_h / 1e3:.1f} horizontal {new_v / 1e3:.1f} vertical")

    # The rest of the wiring is local and keeps the reference's demand and
    # layer shares, while the buses move between directions with the
    # floorplan. Demand counts global-route cell edges, so bus wire is turned
    # into demand at the reference's ratio of total demand to wire length.
    reference, reference_length = read_usage(options.reference_route)
    per_um = sum(demand for _, demand in reference.values()) / reference_length
    measured = read_usage(options.route)[0] if options.route else {}
    print(f"{'layer':<6} {'reference %':>12} {'estimate %':>11}" + (f" {'measured %':>11}" if measured else ""))
    for layers, reference_bus, new_bus in ((HORIZONTAL, reference_h, new_h), (VERTICAL, reference_v, new_v)):
        total = sum(reference[layer][1] for layer in layers)
        estimate_total = total + (new_bus - reference_bus) * per_um
        for layer in layers:
            resource, demand = reference[layer]
            estimate = estimate_total * demand / total
            line = f"{layer:<6} {100.0 * demand / resource:12.2f} {100.0 * estimate / resource:11.2f}"
            if measured:
                line += f" {100.0 * measured[layer][1] / measured[layer][0]:11.2f}"
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
