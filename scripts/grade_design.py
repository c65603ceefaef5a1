#!/usr/bin/env python3
# ============================================================================
# grade_design.py    Design description of a speed grade
# ============================================================================

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="design description of a speed grade")
    parser.add_argument("design", help="description of the patched copy")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock of the grade")
    parser.add_argument("--sweep-ns", type=float, required=True,
                        help="core clock of the runs whose clock phases must sweep against pclk")
    parser.add_argument("--sweep-runs", required=True, help="comma-separated tests that run at the sweep period")
    parser.add_argument("--sdc", required=True, help="functional constraints of the grade")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    clock = next(entry for entry in design["clocks"] if entry["port"] == "clk")
    clock["period_ns"] = args.period_ns
    clock["target_ns"] = args.period_ns
    if abs(args.sweep_ns - args.period_ns) > 0.01 * args.period_ns:
        raise SystemExit(f"grade_design: {args.sweep_ns} ns lies more than 1 % from {args.period_ns} ns")

    # The bench takes the first period it is given, so the sweep period goes
    # ahead of the one that the sign-off command appends
    sweep = set(args.sweep_runs.split(","))
    swept = 0
    plusargs = []
    for entry in design["bench"]["plusargs"]:
        if entry.split()[0] in sweep:
            entry = f"{entry} +period_ns={args.sweep_ns:g}"
            swept += 1
        plusargs.append(entry)
    if swept == 0:
        raise SystemExit(f"grade_design: no run of {args.sweep_runs} in {args.design}")
    design["bench"]["plusargs"] = plusargs
    design["flow"]["sdc"] = [args.sdc]

    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {args.output}, clk {args.period_ns:g} ns, {swept} runs at {args.sweep_ns:g} ns")


if __name__ == "__main__":
    main()
