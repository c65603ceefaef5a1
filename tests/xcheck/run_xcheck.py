#!/usr/bin/env python3
# ============================================================================
# run_xcheck.py    Four-state reset check on RTL or a netlist
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_shift  # noqa: E402
from level_settings import SettingsError, check_settings  # noqa: E402

HARNESS          = os.path.join(ROOT, "tests", "xcheck", "xcheck_tb.sv")
MODEL_DIR        = os.path.join(ROOT, "tb", "models")
# Kit cells that the RTL names in its wrappers
KIT_CELLS        = ("ICGx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L")
RUN_TIMEOUT_S    = 600


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def models(model_dir, names):
    return [os.path.join(model_dir, f"{name}.sv") for name in names]


def design_files(design, model_dir, masters):
    with open(design) as handle:
        files = json.load(handle)["files"]
    return [os.path.join(ROOT, path) for path in files] + models(model_dir, KIT_CELLS) + models(model_dir, masters)


def netlist_files(netlist, work_dir, model_dir, masters):
    instances = scan_shift.read_netlist(netlist)
    library = os.path.join(work_dir, "cells.v")
    scan_shift.cell_library({master for master, _ in instances.values()}, library)
    return [library] + models(model_dir, masters) + [netlist]


# The harness sizes its scan ports from this package, which each run writes
def level_package(path, chains):
    with open(path, "w") as handle:
        handle.write(f"package xcheck_level;\n  localparam int SCAN_CHAINS = {chains};\nendpackage\n")


def scan_widths(paths):
    """Widths of scan_in and scan_out on module psu, from the first file that holds it."""
    for path in paths:
        with open(path) as handle:
            module = re.search(r"^\s*module\s+psu\b(.*?)^\s*endmodule", handle.read(), re.S | re.M)
        if not module:
            continue
        widths = []
        for direction, port in (("input", "scan_in"), ("output", "scan_out")):
            match = re.search(rf"\b{direction}\s+(?:logic\s+|wire\s+)?\[(\d+):0\]\s*{port}\b", module.group(1))
            widths.append(int(match.group(1)) + 1 if match else None)
        return widths
    return [None, None]


def read_id(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        values = re.findall(r"\bID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", handle.read())
    if len(values) != 1:
        fail(f"{path} gives {len(values)} values of ID_VALUE, not one")
    return int(values[0].replace("_", ""), 16)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description listing the RTL")
    source.add_argument("--netlist", help="gate-level netlist")
    parser.add_argument("--work", required=True, help="build folder of the run")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {seed} filled in")
    parser.add_argument("--id-from", help="RTL file whose ID_VALUE the ID reads must return, in place of 1.1's")
    parser.add_argument("--settings", help="settings file of a level, which gives scan_chains and macro_masters")
    parser.add_argument("--models", help="folder of the memory and kit cell models, tb/models if not given")
    options = parser.parse_args()

    chains = scan_shift.RELEASE_CHAINS
    try:
        settings = check_settings(options.settings)
        if options.settings:
            chains = settings.integer("scan_chains")
        masters = scan_shift.macro_masters(settings)
    except SettingsError as error:
        fail(str(error))
    model_dir = os.path.abspath(options.models) if options.models else MODEL_DIR

    work_dir = os.path.abspath(options.work)
    os.makedirs(work_dir, exist_ok=True)
    if options.design:
        files = design_files(options.design, model_dir, masters)
        label = "RTL"
    else:
        netlist = os.path.abspath(options.netlist)
        if not os.path.exists(netlist):
            fail(f"{netlist} is missing")
        files = netlist_files(netlist, work_dir, model_dir, masters)
        label = os.path.relpath(netlist, ROOT)
    for path in files:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if options.settings:
        widths = scan_widths(files)
        passed = widths == [chains, chains]
        print(f"{'PASS' if passed else 'FAIL'} scan ports of {label}: scan_in and scan_out of "
              f"{' and '.join(str(width or 'no') for width in widths)} bits for the {chains} chains "
              f"of {options.settings}")
        if not passed:
            return 1
    package = os.path.join(work_dir, "xcheck_level.sv")
    level_package(package, chains)
    files += [package, HARNESS]
    file_list = os.path.join(work_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    plusargs = []
    if options.id_from:
        value = read_id(options.id_from)
        plusargs.append(f"+id={value:08x}")
        print(f"     ID reads count against {value:#010x}, from {os.path.relpath(options.id_from, ROOT)}")

    passed = True
    for seed in options.seeds.split(","):
        start = time.time()
        command = options.simulate.format(files=file_list, top="xcheck_tb", seed=seed)
        log_path = os.path.join(work_dir, f"seed{seed}.log")
        try:
            result = subprocess.run(shlex.split(command) + plusargs, capture_output=True, text=True, cwd=work_dir,
                                    timeout=RUN_TIMEOUT_S)
            output = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            output = f"ran past {RUN_TIMEOUT_S} s"
            status = None
        with open(log_path, "w") as handle:
            handle.write(output)

        summary = [line for line in output.splitlines() if line.startswith("XCHECK seed")]
        verdict = [line for line in output.splitlines() if line in ("XCHECK PASS", "XCHECK FAIL")]
        seed_passed = status == 0 and verdict == ["XCHECK PASS"]
        print(f"{'PASS' if seed_passed else 'FAIL'} {label} seed {seed}, {time.time() - start:.0f} s: "
              + (summary[0].split(": ", 1)[1] if summary else f"no summary, exit {status} (log in {log_path})"))
        if not seed_passed:
            errors = [line for line in output.splitlines() if "XCHECK" in line and "seed" not in line]
            for line in errors[:4]:
                print(f"     {line.strip()}")
        passed = passed and seed_passed

    print(f"{'PASS' if passed else 'FAIL'} four-state check of {label}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
