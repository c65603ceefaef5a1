#!/usr/bin/env python3
# ============================================================================
# path_classes.py    Failing setup paths by class, slack histogram
# ============================================================================

import argparse
import collections
import csv
import math
import re
import statistics
import sys
from pathlib import Path

BIN_PS = 10
TOP_EDGE_PS = 50
WORST_PATHS = 20
TOP_STARTS = 12

START_KINDS = ["memory", "register", "port", "clock_gate"]
DEPTH_EDGES = [15, 20, 25, 30, 35]
FANOUT_EDGES = [4, 8, 16, 32]
WIRE_SHARE_EDGES = [0.5, 1.0, 2.0, 5.0]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    for row in rows:
        for key, value in row.items():
            if key.endswith("_ps") and value not in ("-", ""):
                row[key] = float(value)
        for key in ("depth", "max_fanout"):
            if key in row:
                row[key] = int(row[key])
    return rows


def wire_share(row):
    return 100.0 * row["wire_ps"] / (row["wire_ps"] + row["cell_ps"])


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# A bucket of counts is named by its first and last value, one of shares by
# its edges
def bucket(value, edges, unit=""):
    low = None
    for edge in edges:
        if value <= edge:
            if low is None:
                return f"up to {edge}{unit}"
            if isinstance(edge, int):
                return f"{low + 1} to {edge}{unit}"
            return f"{low} to {edge}{unit}"
        low = edge
    return f"over {edges[-1]}{unit}"


def bucket_order(edges, unit=""):
    labels = [bucket(edges[0], edges, unit)]
    labels += [bucket(edge, edges, unit) for edge in edges[1:]]
    labels.append(f"over {edges[-1]}{unit}")
    return labels


# Register names lose the synthesis suffix and the bit index, so that a bus
# counts once
def register_bus(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))


# The instance that holds the endpoint's register: a multiplier of the Gram
# engine or a lane, say
def end_scope(name):
    instance = name.rsplit("/", 1)[0]
    return instance.rsplit(".", 1)[0] if "." in instance else instance


def class_table(rows, key, order=None, extra=None):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    names = order if order else sorted(groups, key=lambda name: (-len(groups[name]), name))
    table = []
    for name in names:
        members = groups.get(name, [])
        if not members and not order:
            continue
        line = [name, len(members)]
        if members:
            line += [min(row["slack_ps"] for row in members),
                     sum(min(0.0, row["slack_ps"]) for row in members)]
        else:
            line += [None, 0.0]
        if extra:
            line += extra(name, members)
        table.append(line)
    return table


def pair_details(name, members):
    wire = sum(row["wire_ps"] for row in members)
    cell = sum(row["cell_ps"] for row in members)
    skews = [row["skew_ps"] for row in members if row["skew_ps"] != "-"]
    return [
        f"{statistics.median(row['depth'] for row in members):g}",
        str(max(row["max_fanout"] for row in members)),
        f"{statistics.mean(skews):.1f}" if skews else "-",
        f"{100.0 * wire / (wire + cell):.1f}",
    ]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []

    def add(self, text=""):
        self.lines.append(text)
        print(text)

    def title(self, text):
        self.add()
        self.add(text)
        self.add("-" * len(text))

    def table(self, header, rows):
        cells = [[self.cell(value) for value in row] for row in rows]
        columns = list(zip(header, *cells))
        widths = [max(len(item) for item in column) for column in columns]
        text = [index == 0 or any(isinstance(row[index], str) and not self.numeric(row[index]) for row in rows)
                for index in range(len(header))]
        for line in [header] + cells:
            self.add("  ".join(f"{value:<{width}}" if left else f"{value:>{width}}"
                               for value, width, left in zip(line, widths, text)).rstrip())

    @staticmethod
    def numeric(value):
        try:
            float(value)
        except ValueError:
            return value == "-"
        return True

    @staticmethod
    def cell(value):
        if value is None:
            return "-"
        if isinstance(value, float):
            return f"{value:.1f}"
        return str(value)


def histogram(report, endpoints):
    slacks = [row["slack_ps"] for row in endpoints]
    worst = min(slacks)
    low = BIN_PS * math.floor(worst / BIN_PS)
    rows = []
    while low < TOP_EDGE_PS:
        count = sum(1 for slack in slacks if low <= slack < low + BIN_PS)
        rows.append([f"{low:+d} to {low + BIN_PS:+d}", count, "#" * math.ceil(count / 10)])
        low += BIN_PS
    rows.append([f"{TOP_EDGE_PS:+d} and above", sum(1 for slack in slacks if slack >= TOP_EDGE_PS), ""])
    report.table(["slack (ps)", "endpoints", "(# = 10)"], rows)


def main():
    parser = argparse.ArgumentParser(description="Failing setup paths by class and a slack histogram")
    parser.add_argument("failing", help="failing paths written by flow/path_classes.tcl")
    parser.add_argument("endpoints", help="endpoint slacks written by flow/path_classes.tcl")
    parser.add_argument("--output", help="file that gets a copy of the report; beside the failing paths by default")
    args = parser.parse_args()
    if not args.output:
        failing_path = Path(args.failing)
        args.output = failing_path.with_name(failing_path.name.replace("_failing.tsv", "") + "_classes.txt")

    failing = read_table(args.failing)
    endpoints = read_table(args.endpoints)
    negative = [row for row in endpoints if row["slack_ps"] < 0]
    report = Report()

    report.add(f"Setup at SS from {Path(args.endpoints).name}")
    report.add(f"endpoints            {len(endpoints)}")
    report.add(f"worst slack          {min(row['slack_ps'] for row in endpoints):.1f} ps")
    report.add(f"total negative slack {sum(row['slack_ps'] for row in negative):.1f} ps")
    report.add(f"failing endpoints    {len(negative)}")
    groups = collections.Counter(row["group"] for row in negative)
    for group in sorted(groups):
        report.add(f"  group {group:<14} {groups[group]}")
    if len(failing) != len(negative):
        report.add(f"note: {len(failing)} failing paths against {len(negative)} failing endpoints")

    report.title("Slack histogram, every endpoint")
    histogram(report, endpoints)

    # Worst slack of each start kind over every endpoint, the passing ones
    # included, so that a kind without misses still shows its margin
    worst_by_kind = {}
    for row in endpoints:
        kind = row["start_kind"]
        worst_by_kind[kind] = min(worst_by_kind.get(kind, row["slack_ps"]), row["slack_ps"])

    if not failing:
        report.title("Start kinds")
        report.table(["start kind", "worst, all ends"],
                     [[kind, worst_by_kind.get(kind)] for kind in START_KINDS])
        write(report, args.output)
        return

    report.title("Failing endpoints by start unit and end unit")
    report.table(["start unit -> end unit", "ends", "worst", "TNS", "depth", "fanout", "skew", "wire %"],
                 class_table(failing, lambda row: f"{row['start_unit']} -> {row['end_unit']}",
                             extra=pair_details))
    report.add("depth: median; fanout: largest; skew: mean, capture minus launch, ps")

    report.title("Failing endpoints by start kind")
    report.table(["start kind", "ends", "worst", "TNS", "worst, all ends"],
                 class_table(failing, lambda row: row["start_kind"], order=START_KINDS,
                             extra=lambda name, members: [worst_by_kind.get(name)]))

    report.title("Failing endpoints by logic depth")
    report.table(["cells on the path", "ends", "worst", "TNS"],
                 class_table(failing, lambda row: bucket(row["depth"], DEPTH_EDGES),
                             order=bucket_order(DEPTH_EDGES)))

    report.title("Failing endpoints by largest fan-out on the path")
    report.table(["fan-out", "ends", "worst", "TNS"],
                 class_table(failing, lambda row: bucket(row["max_fanout"], FANOUT_EDGES),
                             order=bucket_order(FANOUT_EDGES)))

    report.title("Failing endpoints by wire share of the path delay")
    report.table(["wire share", "ends", "worst", "TNS"],
                 class_table(failing, lambda row: bucket(wire_share(row), WIRE_SHARE_EDGES, " %"),
                             order=bucket_order(WIRE_SHARE_EDGES, " %")))
    wire = sum(row["wire_ps"] for row in failing)
    cell = sum(row["cell_ps"] for row in failing)
    report.add(f"wire share over all failing paths: {100.0 * wire / (wire + cell):.1f} % "
               f"({wire:.0f} ps of wire, {cell:.0f} ps of cells)")

    report.title("Failing endpoints by end scope")
    report.table(["end scope", "ends", "worst", "TNS"], class_table(failing, lambda row: end_scope(row["endpoint"])))

    report.title("Start registers of the most failing endpoints")
    report.table(["start register", "ends", "worst", "TNS"],
                 class_table(failing, lambda row: register_bus(row["startpoint"]))[:TOP_STARTS])

    report.title(f"The {WORST_PATHS} worst paths")
    worst = sorted(failing, key=lambda row: row["slack_ps"])[:WORST_PATHS]
    report.table(["endpoint", "slack", "startpoint", "depth", "fanout", "wire", "cell", "skew"],
                 [[row["endpoint"], row["slack_ps"], row["startpoint"], row["depth"], row["max_fanout"],
                   row["wire_ps"], row["cell_ps"], row["skew_ps"]] for row in worst])

    write(report, args.output)


def write(report, output):
    Path(output).write_text("\n".join(report.lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
