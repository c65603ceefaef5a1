#!/usr/bin/env python3
# ============================================================================
# clock_report.py    Clock skew and insertion delay per corner
# ============================================================================

import argparse
import csv
import statistics
import sys

from level_settings import SettingsError, check_settings

SKEW_LIMIT_PS = 60.0
PORT_SHARE = 0.05


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["clock"], row["corner"])
            entry = arrivals.setdefault(key, {"period": float(row["period"]), "pins": {}, "ports": set(), "slew": 0.0})
            # Midway between the early and the late edge, so that the derates
            # do not count as skew
            entry["pins"][row["register"]] = (float(row["early"]) + float(row["late"])) / 2
            entry["slew"] = max(entry["slew"], float(row["slew"]))
            if row["port"] == "1":
                entry["ports"].add(row["register"])
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay per corner")
    parser.add_argument("arrivals", help="arrival table written by flow/clock_report.tcl")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--skew-limit", type=float, help="largest arrival spread, ps")
    parser.add_argument("--port-share", type=float,
                        help="largest offset of a port register from the mean, as a share of the period")
    parser.add_argument("--settings", help="settings file of a level, which gives skew_limit and port_share")
    parser.add_argument("--output", help="file that gets a copy of the report")
    options = parser.parse_args()

    # Limits
    if options.settings and (options.skew_limit is not None or options.port_share is not None):
        parser.error("--settings gives the skew limit and port share, so --skew-limit and --port-share go without it")
    try:
        settings = check_settings(options.settings)
        port_floor = settings.number("port_window_floor")
        if options.settings:
            options.skew_limit = settings.number("skew_limit")
            options.port_share = settings.number("port_share")
    except SettingsError as error:
        print(f"FAIL {error}")
        print("clock report: FAIL")
        return 1
    if not options.settings:
        options.skew_limit = SKEW_LIMIT_PS if options.skew_limit is None else options.skew_limit
        options.port_share = PORT_SHARE if options.port_share is None else options.port_share

    try:
        arrivals = read_arrivals(options.arrivals)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {options.arrivals} can't be read: {error}")
        return 1

    lines = [f"{'clock':6} {'corner':6} {'sinks':>6} {'mean':>8} {'min':>8} {'max':>8} {'skew':>7} "
             f"{'ports':>6} {'port off':>9} {'window':>7}  result",
             "-" * 92]
    failures = []
    for clock in options.clocks:
        for corner in options.corners:
            entry = arrivals.get((clock, corner))
            if not entry or not entry["pins"]:
                failures.append(f"{clock} at {corner}: no register arrivals")
                lines.append(f"{clock:6} {corner:6} {'-':>6}  no arrivals  FAIL")
                continue
            times = list(entry["pins"].values())
            mean = statistics.mean(times)
            low, high = min(times), max(times)
            skew = high - low
            window = max(options.port_share * entry["period"], port_floor)
            offsets = [abs(entry["pins"][pin] - mean) for pin in entry["ports"]]
            port_offset = max(offsets) if offsets else 0.0
            faults = []
            if high <= 0.0:
                faults.append("no tree")
            if skew > options.skew_limit:
                faults.append(f"skew over {options.skew_limit:g} ps")
            if port_offset > window:
                faults.append(f"{sum(o > window for o in offsets)} port registers off the mean")
            failures += [f"{clock} at {corner}: {fault}" for fault in faults]
            lines.append(f"{clock:6} {corner:6} {len(times):6d} {mean:8.1f} {low:8.1f} {high:8.1f} {skew:7.1f} "
                         f"{len(offsets):6d} {port_offset:9.1f} {window:7.1f}  {'FAIL' if faults else 'pass'}")
    slews = [f"{clock} {max(entry['slew'] for (name, _), entry in arrivals.items() if name == clock):.1f} ps"
             for clock in options.clocks if any(name == clock for name, _ in arrivals)]
    lines.append("")
    lines.append(f"Largest slew at a register clock pin over all corners: {', '.join(slews)}")
    lines.append(f"Times in ps at the register clock pins, midway between early and late. Skew limit "
                 f"{options.skew_limit:g} ps; port registers within {100 * options.port_share:g} % of the period "
                 f"or {port_floor:g} ps of the mean, whichever is more.")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("clock report: " + ("FAIL" if failures else "pass"))

    text = "\n".join(lines)
    print(text)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
