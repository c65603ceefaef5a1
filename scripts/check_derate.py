#!/usr/bin/env python3
# ============================================================================
# check_derate.py    Memory derate in effect on every macro instance
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SCRIPT_DIR    = os.path.dirname(os.path.abspath(__file__))
STA_SCRIPT    = os.path.join(SCRIPT_DIR, "check_derate.tcl")
STA_TIMEOUT_S = 900
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TOLERANCE     = 0.001

# Standard cells at the corner of the sign-off's setup check
CELL_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
CELL_VTS    = ("LVT", "SLVT", "RVT")
SEQ_DATE    = "220123"

ARRIVAL = re.compile(r"^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+) f (-?[\d.]+):(-?[\d.]+)$")


def fail(message):
    print(f"FAIL {message}")
    print("derate check: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------

def macro_instances(path):
    """Hierarchical name and master of every cell under psu that is no standard cell and no module."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    bodies = dict(re.findall(r"^\s*module\s+([A-Za-z_]\w*)\b.*?;(.*?)^\s*endmodule", text, re.S | re.M))
    if "psu" not in bodies:
        fail(f"{path} holds no module psu")

    def walk(module, prefix, depth):
        if depth > 8:
            fail(f"{path} nests modules deeper than expected")
        found = {}
        for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", bodies[module], re.M):
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            name = prefix + name.lstrip("\\")
            if master in bodies:
                found.update(walk(master, name + "/", depth + 1))
            elif not STANDARD_CELL.search(master):
                found[name] = master
        return found

    instances = walk("psu", "", 0)
    if not instances:
        fail(f"{path} instantiates no macro")
    return instances


def liberty_files(platform, corner, masters):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in CELL_VTS:
        files += [os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz")
                  for group, date in CELL_GROUPS.items()]
        files.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_{SEQ_DATE}.lib"))
    files += [os.path.join(lib_dir, f"{master}.lib") for master in masters]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        fail(f"no timing view {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    return files


# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

def run_sta(options, masters, libraries, table):
    environment = dict(os.environ, DERATE_NETLIST=options.netlist, DERATE_SDC=options.sdc,
                       DERATE_MACROS=" ".join(masters), DERATE_LIBERTY=" ".join(libraries),
                       DERATE_OUTPUT=table)
    log = os.path.join(options.work, "sta.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([options.sta, "-no_splash", "-exit", STA_SCRIPT], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=STA_TIMEOUT_S)
    except FileNotFoundError:
        fail(f"{options.sta} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the timing session ran past {STA_TIMEOUT_S} s ({log})")
    with open(log) as handle:
        errors = [line.strip() for line in handle if re.match(r"^(Error|check_derate:)", line)]
    if result.returncode != 0 or errors:
        fail(f"the timing session ended with status {result.returncode}"
             + (f": {errors[0]}" if errors else "") + f" ({log})")


def read_table(path):
    """Arrivals and arc delays by phase, instance and pin."""
    if not os.path.exists(path):
        fail(f"the timing session wrote no {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} is cut short")
    rows = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) == 6 and fields[4] == "clock_pins":
            fail(f"{fields[1]} ({fields[2]}) has {fields[5]} clock pins, not one")
        if len(fields) != 7 or fields[4] != "arrival":
            fail(f"{path}:{number} unparsed: {line}")
        phase, instance, master, pin, _, arrival, delays = fields
        launches = [ARRIVAL.match(part.strip()) for part in arrival.split(" | ")]
        launches = [match for match in launches if match]
        delays = delays.split()
        if len(launches) != 1 or len(delays) != 4:
            fail(f"{instance}/{pin} has no single clock arrival and arc ({path}:{number}: {arrival}; {' '.join(delays)})")
        early_rise, late_rise, early_fall, late_fall = map(float, launches[0].groups()[1:])
        rows[(phase, instance, pin)] = {
            "master": master,
            "arrival": {"rise": (early_rise, late_rise), "fall": (early_fall, late_fall)},
            "delay": {"rise": tuple(map(float, delays[0:2])), "fall": tuple(map(float, delays[2:4]))},
        }
    return rows


# ----------------------------------------------------------------------------
# Derate in effect
# ----------------------------------------------------------------------------

def derates(rows, instance):
    """Early and late derate of the instance's clock-to-output arcs: the lowest and highest over its pins."""
    early, late, arcs = [], [], []
    pins = sorted(pin for phase, name, pin in rows if phase == "derated" and name == instance)
    for pin in pins:
        derated, raw = rows[("derated", instance, pin)], rows.get(("raw", instance, pin))
        if raw is None:
            return None, f"{pin} has no arrival without the derates"
        for edge in ("rise", "fall"):
            low, high = raw["delay"][edge]
            if raw["delay"][edge] != derated["delay"][edge] or low <= 0.0:
                return None, f"{pin} {edge} arc is {derated['delay'][edge]} ps and {raw['delay'][edge]} ps raw"
            # The launch is the raw arrival less the raw arc, the same in both runs
            launch_early = raw["arrival"][edge][0] - low
            launch_late = raw["arrival"][edge][1] - high
            early.append((derated["arrival"][edge][0] - launch_early) / low)
            late.append((derated["arrival"][edge][1] - launch_late) / high)
            arcs.append(high)
    if not pins:
        return None, "not found by the timing session"
    return (min(early), max(early), min(late), max(late), len(pins), max(arcs)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level netlist of psu")
    parser.add_argument("--sdc", required=True, help="constraints under test")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--corner", default="SS", help="standard-cell corner of the timing session")
    parser.add_argument("--early", type=float, default=0.90, help="early derate that every macro must carry")
    parser.add_argument("--late", type=float, default=1.10, help="late derate that every macro must carry")
    parser.add_argument("--work", required=True, help="folder for the session's table and log")
    parser.add_argument("--sta", default="sta", help="timing analyser")
    options = parser.parse_args()

    if not os.path.exists(options.sdc):
        fail(f"{options.sdc} is missing")
    instances = macro_instances(options.netlist)
    masters = sorted(set(instances.values()))
    libraries = liberty_files(options.platform, options.corner, masters)

    os.makedirs(options.work, exist_ok=True)
    table = os.path.join(options.work, "arrivals.tsv")
    if os.path.exists(table):
        os.remove(table)
    run_sta(options, masters, libraries, table)
    rows = read_table(table)

    print(f"Memory derate of {options.sdc} on {options.netlist}, clock pin to every output, "
          f"{options.corner} cells")
    print(f"{'instance':20} {'master':18} {'pins':>5} {'arc ps':>8} {'early':>13} {'late':>13}  result")
    failures = []
    for instance in sorted(instances):
        master = instances[instance]
        found, problem = derates(rows, instance)
        if problem:
            failures.append(f"{instance} ({master}): {problem}")
            print(f"{instance:20} {master:18} {'-':>5} {'-':>8} {'-':>13} {'-':>13}  FAIL")
            continue
        early_low, early_high, late_low, late_high, pins, arc = found
        passed = (abs(early_low - options.early) <= TOLERANCE and abs(early_high - options.early) <= TOLERANCE
                  and abs(late_low - options.late) <= TOLERANCE and abs(late_high - options.late) <= TOLERANCE)

        def spread(low, high):
            return f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f}-{high:.3f}"

        print(f"{instance:20} {master:18} {pins:5d} {arc:8.1f} {spread(early_low, early_high):>13} "
              f"{spread(late_low, late_high):>13}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"{instance} ({master}) carries early {spread(early_low, early_high)} and late "
                            f"{spread(late_low, late_high)}, not {options.early:.2f} and {options.late:.2f}")

    print(f"Derate = arrival from the launch over the arc delay, on every output pin and both edges; "
          f"each macro must carry early {options.early:.2f} and late {options.late:.2f}.")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"derate check: {'FAIL' if failures else 'pass'} ({len(instances) - len(failures)} of "
          f"{len(instances)} macro instances carry it, masters {', '.join(masters)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
