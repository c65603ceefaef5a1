#!/usr/bin/env python3
# ============================================================================
# repair_log.py    Buffers and sizes of each repair, from laypnr logs
# ============================================================================

"""Reads the stage logs of a layout run and counts what each repair did.

laypnr reports each repair_design call as the slew, capacitance and fanout
violations it found and the buffers it inserted, each repair_timing setup
call as the buffers it inserted and removed, and each hold call as its hold
buffers. The buffers that timing-driven global placement keeps are not
reported by kind; they are the stage's new buffers less those of the calls
after it, given by --place-added.
"""

import argparse
import pathlib
import re
import sys

STAGES = ["4_place", "5_cts", "5_grt", "7_eco"]

PATTERNS = {
    "port_buffers": re.compile(r"RSZ-002[78]\] Inserted (\d+) "),
    "tie_buffers": re.compile(r"RSZ-9912\] .* added (\d+),"),
    "slew_violations": re.compile(r"RSZ-0034\] Found (\d+) slew"),
    "cap_violations": re.compile(r"RSZ-0036\] Found (\d+) capacitance"),
    "fanout_violations": re.compile(r"RSZ-0035\] Found (\d+) fanout"),
    "length_violations": re.compile(r"RSZ-0037\] Found (\d+) long"),
    "design_buffers": re.compile(r"RSZ-0038\] Inserted (\d+) buffers"),
    "setup_buffers": re.compile(r"RSZ-0040\] Inserted (\d+) buffers"),
    "setup_removed": re.compile(r"RSZ-0059\] Removed (\d+) buffers"),
    "hold_endpoints": re.compile(r"RSZ-0046\] Found (\d+) endpoints"),
    "hold_buffers": re.compile(r"RSZ-0032\] Inserted (\d+) hold"),
}

COLUMNS = list(PATTERNS)


def count(log):
    totals = dict.fromkeys(COLUMNS, 0)
    for line in log.read_text(errors="replace").splitlines():
        for name, pattern in PATTERNS.items():
            match = pattern.search(line)
            if match:
                totals[name] += int(match.group(1))
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pnr_dir", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    for stage in STAGES:
        log = args.pnr_dir / f"{stage}.log"
        if not log.exists():
            print(f"FAIL  no log {log}", file=sys.stderr)
            return 1
        rows.append((stage, count(log)))

    names = ["stage"] + COLUMNS
    widths = [max(len(name), 8) for name in names]
    print("  ".join(name.rjust(width) for name, width in zip(names, widths)))
    sums = dict.fromkeys(COLUMNS, 0)
    for stage, totals in rows:
        for name in COLUMNS:
            sums[name] += totals[name]
        values = [stage] + [str(totals[name]) for name in COLUMNS]
        print("  ".join(value.rjust(width) for value, width in zip(values, widths)))
    values = ["total"] + [str(sums[name]) for name in COLUMNS]
    print("  ".join(value.rjust(width) for value, width in zip(values, widths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
