#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Logic power by group and unit, memory accesses
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEF_PATH = Path("build/pnr/7_eco.def")
SIGNOFF_PATH = Path("build/signoff/psu")
CASE_PATH = ROOT / "tests/cases/workload"
LIMITS_PATH = ROOT / "signoff/psu.limits.toml"

CORE_CLOCK = "clk"
ANTENNAS = 64
BANKS = 4
TOP_BANKS = 30

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}
SCAN_PINS = {"SI", "SE"}
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")

GROUPS = ["clock tree", "registers", "hold buffers", "repair buffers", "other combinational"]
UNITS = ["u_apb", "u_ctrl", "u_ingest", "u_gram", "u_search.u_prep", "u_search.u_select",
         "u_search.g_lane[0]", "u_search.g_lane[1]", "u_search.g_lane[2]", "u_search.g_lane[3]",
         "u_queue_port", "reset synchronizers", "clock tree"]

# Logic in front of a macro or an output port belongs to the unit that drives
# that port in the RTL
MACRO_OWNERS = {"u_bank": "u_gram", "u_own": "u_gram", "u_cross": "u_gram", "u_queue.": "u_queue_port"}
PORT_OWNERS = {"snd_": "u_ingest", "req_": "u_queue_port", "res_": "u_queue_port", "apb_": "u_apb",
               "irq": "u_apb"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if cell.startswith(PHYSICAL_CELLS):
                continue
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[key] = (float(match.group(2)), float(match.group(3)))
    return activity


class Netlist:
    def __init__(self):
        self.pins = collections.defaultdict(dict)
        self.loads = collections.defaultdict(list)
        self.driver = {}

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        if pin in OUTPUT_PINS or pin.startswith("rd_out"):
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def add_port(self, name, direction):
        if direction == "input":
            self.driver[name] = (None, name)
        else:
            self.loads[name].append((None, name))


def bits(name, declaration):
    match = re.match(r"\[(\d+):(\d+)\]", declaration or "")
    if not match:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def read_verilog(path):
    netlist = Netlist()
    text = Path(path).read_text()
    cell_pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "assign")):
            continue
        if statement.startswith(("input", "output")):
            direction, rest = statement.split(None, 1)
            match = re.match(r"(\[\d+:\d+\])?\s*(\S+)", rest)
            for bit in bits(match.group(2), match.group(1)):
                netlist.add_port(bit, direction)
            continue
        match = cell_pattern.match(statement)
        if not match:
            continue
        instance = match.group(2).lstrip("\\")
        for pin, value in pin_pattern.findall(match.group(3)):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                members = [member.strip() for member in value.strip("{}").split(",")]
                for position, member in enumerate(members):
                    if "'" not in member:
                        netlist.connect(instance, f"{pin}[{len(members) - 1 - position}]", member.lstrip("\\").strip())
            elif "'" not in value:
                netlist.connect(instance, pin, value.lstrip("\\").strip())
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                if line.startswith("END NETS"):
                    break
                section = None
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement and not statement[-1].startswith("+"):
                statement.append(stripped)
            if section == "PINS":
                match = re.search(r"^- (\S+) .*DIRECTION (INPUT|OUTPUT)", " ".join(statement))
                if match and stripped.endswith(";"):
                    netlist.add_port(match.group(1).replace("\\", ""), match.group(2).lower())
                    statement = []
                continue
            if statement and (stripped.startswith("+") or stripped.endswith(";")):
                text = " ".join(statement).split("+")[0].replace("\\", "")
                name = text.split()[1]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance != "PIN":
                        netlist.connect(instance, pin, name)
                statement = []
    return netlist


def read_case(path):
    words = [int(word, 16) for word in Path(path, "counts.hex").read_text().split()]
    batches = words[0]
    beats = sum(words[1 + 4 * batch] for batch in range(batches))
    requests = sum(words[2 + 4 * batch] for batch in range(batches))
    return batches, beats, requests


def read_clock_energy(folder):
    """Energy per clock-pin transition of each macro in its Liberty, pJ."""
    energies = {}
    for path in sorted(Path(folder).glob("macro*.lib")):
        text = path.read_text()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        block = re.search(r"pin\s*\(\s*clk\s*\)(.*?)\n    }", text, re.S)
        if not cell or not block:
            continue
        values = re.findall(r'(rise|fall)_power.*?values\s*\(\s*"([\d.eE+-]+)', block.group(1), re.S)
        if values:
            energies[cell.group(1)] = sum(float(value) for _, value in values) / len(values)
    return energies


def read_macro_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except OSError:
        return {}


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def is_register(cell):
    return "DF" in cell


def is_macro(cell):
    return cell.startswith("fakeram")


def group_of(name, cell):
    base = name.rsplit("/", 1)[-1]
    if cell.startswith("ICG") or base.startswith(("clkbuf", "clock_delay_buffer", "memory_clock_")):
        return "clock tree"
    if is_register(cell):
        return "registers"
    if base.startswith("hold"):
        return "hold buffers"
    if base.startswith(("rebuffer", "split", "load_slew")) or re.match(r"(input|output)\d+$", base):
        return "repair buffers"
    return "other combinational"


def unit_from_name(name):
    if name.startswith(("u_core_reset/", "u_apb_reset/")):
        return "reset synchronizers"
    match = re.match(r"(u_search\.(?:u_prep|u_select|g_lane\[\d+\])|u_\w+)\.", name)
    if not match:
        return None
    unit = match.group(1)
    return unit if unit in UNITS else None


def owner_of_load(instance, pin, cells, units):
    if instance is None:
        return next((unit for prefix, unit in PORT_OWNERS.items() if pin.startswith(prefix)), None)
    if is_macro(cells.get(instance, "")):
        return next((unit for prefix, unit in MACRO_OWNERS.items() if instance.startswith(prefix)), None)
    if cells.get(instance, "").startswith("ICG"):
        return unit_from_name(instance)
    return units.get(instance)


def vote_backward(netlist, cells, units, open_cells, scan):
    """Backward pass over the output cones of the open cells."""
    votes = {name: collections.Counter() for name in open_cells}
    waiting = {}
    users = collections.defaultdict(list)
    for name in open_cells:
        sinks = set()
        for pin, net in netlist.pins[name].items():
            if pin not in OUTPUT_PINS:
                continue
            for instance, load in netlist.loads.get(net, []):
                if load in SCAN_PINS and not scan:
                    continue
                if instance in votes:
                    sinks.add(instance)
                else:
                    unit = owner_of_load(instance, load, cells, units)
                    if unit and unit != "clock tree":
                        votes[name][unit] += 1
        waiting[name] = len(sinks)
        for sink in sinks:
            users[sink].append(name)
    ready = [name for name in open_cells if waiting[name] == 0]
    while ready:
        name = ready.pop()
        total = sum(votes[name].values())
        for user in users[name]:
            for unit, count in votes[name].items():
                votes[user][unit] += count / total
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    # Ties go to the first unit by name, so that the netlist and the DEF agree
    return {name: min(votes[name].items(), key=lambda item: (-round(item[1], 6), item[0]))[0]
            for name in open_cells if votes[name]}


def assign_units(netlist, power):
    cells = {name: entry[0] for name, entry in power.items()}
    units = {}
    for name, cell in cells.items():
        if is_macro(cell):
            continue
        if group_of(name, cell) == "clock tree":
            units[name] = "clock tree"
        elif unit_from_name(name):
            units[name] = unit_from_name(name)
    rule = {}

    # A named cell, memory input or output port gives one vote for its unit,
    # and an unnamed cell hands its own votes on scaled to one, so every cell
    # weighs its nearest named sinks. Scan pins count only for cells that
    # reach nothing else (scan-enable tree, chain buffers).
    for scan, label in ((False, "fan-out"), (True, "scan")):
        open_cells = [name for name, cell in cells.items() if name not in units and not is_macro(cell)]
        for name, unit in vote_backward(netlist, cells, units, open_cells, scan).items():
            units[name] = unit
            rule[name] = label

    # Whatever is left (ties, buffers in front of nothing) takes the unit of
    # the driver of its first input that has one
    pending = [name for name, cell in cells.items() if name not in units and not is_macro(cell)]
    for _ in range(20):
        left = []
        for name in pending:
            for pin, net in sorted(netlist.pins[name].items()):
                if pin in OUTPUT_PINS:
                    continue
                driver = netlist.driver.get(net, (None, None))[0]
                unit = units.get(driver) if driver else owner_of_load(None, net, cells, units)
                if unit and unit != "clock tree":
                    units[name] = unit
                    rule[name] = "fan-in"
                    break
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    for name in pending:
        units[name] = "unassigned"
        rule[name] = "none"
    return units, rule


# ----------------------------------------------------------------------------
# Activity helpers
# ----------------------------------------------------------------------------

def net_activity(net, netlist, activity):
    instance, pin = netlist.driver.get(net, (None, None))
    key = pin if instance is None else f"{instance}.{pin}"
    if key in activity:
        return activity[key]
    for instance, pin in netlist.loads.get(net, []):
        key = pin if instance is None else f"{instance}.{pin}"
        if key in activity:
            return activity[key]
    return None


def clock_gate_of(net, netlist, cells):
    for _ in range(64):
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            return None
        cell = cells.get(instance, "")
        if cell.startswith("ICG"):
            return instance
        if not cell.startswith(("BUF", "INV")):
            return None
        net = netlist.pins[instance].get("A")
    return None


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-300:
            return None
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def clock_energy(samples):
    """Least-squares fit of internal power on clock, D and Q toggle rates."""
    matrix = [[0.0] * 3 for _ in range(3)]
    vector = [0.0] * 3
    for rates, internal in samples:
        for row in range(3):
            vector[row] += rates[row] * internal
            for column in range(3):
                matrix[row][column] += rates[row] * rates[column]
    result = solve(matrix, vector)
    return result[0] if result and result[0] > 0 else None


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(headers, rows, title=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[index]) for row in cells)) for index, header in enumerate(headers)]
    lines = []
    if title:
        lines += ["", title, "=" * len(title)]
    lines.append("  ".join(f"{header:<{widths[index]}}" if index == 0 else f"{header:>{widths[index]}}"
                           for index, header in enumerate(headers)))
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(f"{value:<{widths[index]}}" if index == 0 else f"{value:>{widths[index]}}"
                               for index, value in enumerate(row)))
    print("\n".join(lines))


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Logic power by group and unit, memory accesses")
    parser.add_argument("--def", dest="def_path", default=str(DEF_PATH), help="routed DEF")
    parser.add_argument("--netlist", help="netlist of the DEF; views/psu.v beside it by default, "
                                          "the DEF's NETS section when that is missing")
    parser.add_argument("--signoff", default=str(SIGNOFF_PATH),
                        help="sign-off run folder: its report, power table and activity")
    parser.add_argument("--case", default=str(CASE_PATH), help="workload case folder")
    parser.add_argument("--limits", default=str(LIMITS_PATH), help="sign-off limits, for the fixed macro power")
    parser.add_argument("--top", type=int, default=TOP_BANKS)
    options = parser.parse_args()
    options.power = os.path.join(options.signoff, "power", "instances.tsv")
    options.activity = os.path.join(options.signoff, "activity", "activity.tcl")

    netlist_path = options.netlist or os.path.join(os.path.dirname(options.def_path), "views", "psu.v")
    try:
        with open(os.path.join(options.signoff, "report.json")) as handle:
            figures = json.load(handle)["figures"]
        options.workload_ns = figures["workload_ns"]
        options.signoff_mw = figures["power_mw"] - figures["macro_power_mw"]
        split = {"clock": figures["clock_power_mw"], "sequential": figures["sequential_power_mw"],
                 "combinational": figures["combinational_power_mw"]}
        power = read_power(options.power)
        activity = read_activity(options.activity)
        if os.path.exists(netlist_path):
            source = netlist_path
            netlist = read_verilog(netlist_path)
        else:
            source = options.def_path
            netlist = read_def(options.def_path)
        batches, beats, requests = read_case(options.case)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input can't be read: {error}")
        return 1
    macro_limits = read_macro_limits(options.limits)
    cells = {name: entry[0] for name, entry in power.items()}
    missing = [name for name in cells if name not in netlist.pins and not cells[name].startswith("TIE")]

    clock_rate = activity[CORE_CLOCK][0]
    seconds = options.workload_ns * 1e-9
    cycles = clock_rate * seconds / 2
    print(f"Power {options.power}")
    print(f"Connectivity {source} ({len(netlist.pins)} instances, {len(missing)} powered instances not found)")
    print(f"Activity {options.activity}: {CORE_CLOCK} toggles {clock_rate:.5g}/s, so the first value is "
          f"transitions per second and the second the share of time high.")
    print(f"Workload {options.workload_ns:g} ns = {cycles:.0f} {CORE_CLOCK} cycles, {batches} batch(es) of "
          f"{beats // batches} beats and {requests // batches} pairs")

    # ------------------------------------------------------------------------
    # Logic power by group
    # ------------------------------------------------------------------------

    logic = {name: entry for name, entry in power.items() if not is_macro(entry[0])}
    groups = {name: group_of(name, entry[0]) for name, entry in logic.items()}
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, entry in logic.items():
        line = sums[groups[name]]
        line[0] += 1
        for index in range(1, 5):
            line[index] += entry[index]
    total = [sum(line[index] for line in sums.values()) for index in range(5)]
    rows = [[group, line[0], mw(line[1]), mw(line[2]), mw(line[3]), mw(line[4])] for group, line in sums.items()]
    rows.append(["logic", total[0], mw(total[1]), mw(total[2]), mw(total[3]), mw(total[4])])
    table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows,
          "1a Logic power by group")
    difference = total[4] * 1e3 - options.signoff_mw
    verdict = "matches" if abs(difference) < 0.005 else "DOES NOT match"
    print(f"Sum {total[4] * 1e3:.3f} mW {verdict} the sign-off logic power of {options.signoff_mw:.2f} mW "
          f"(difference {difference:+.3f} mW).")
    status = 0 if abs(difference) < 0.005 else 1
    combinational = sum(sums[group][4] for group in GROUPS[2:])
    print(f"Sign-off split: clock {sums['clock tree'][4] * 1e3:.2f} ({split['clock']:.2f}), "
          f"sequential {sums['registers'][4] * 1e3:.2f} ({split['sequential']:.2f}), "
          f"combinational {combinational * 1e3:.2f} ({split['combinational']:.2f}) mW.")

    # ------------------------------------------------------------------------
    # Logic power by unit
    # ------------------------------------------------------------------------

    units, rule = assign_units(netlist, power)
    by_unit = {unit: collections.Counter() for unit in UNITS + ["unassigned"]}
    for name, entry in logic.items():
        line = by_unit[units[name]]
        line["cells"] += 1
        line[groups[name]] += entry[4]
        line["total"] += entry[4]
        if rule.get(name) in ("scan", "fan-in"):
            line["other rule"] += 1
    rows = []
    for unit, line in by_unit.items():
        if not line["cells"]:
            continue
        rows.append([unit, line["cells"], line["other rule"], mw(line["registers"]),
                     mw(line["hold buffers"] + line["repair buffers"]),
                     mw(line["other combinational"] + line["clock tree"]), mw(line["total"])])
    rows.append(["logic", sum(line["cells"] for line in by_unit.values()), "", "", "", "",
                 mw(sum(line["total"] for line in by_unit.values()))])
    table(["unit", "cells", "by scan/fan-in", "registers mW", "buffers mW", "other mW", "total mW"],
          rows, "1b Logic power by unit")
    print("Registers, named gates and the reset synchronizers carry their unit in the instance name. Clock")
    print("buffers and clock gates go to the clock tree. Every other cell votes by its output cone: a named")
    print("register or gate, a memory input (engine, or queue port for u_queue) and an output port give one")
    print("vote for their unit, an unnamed gate hands on its own votes scaled to one, and the cell takes the")
    print("unit with most votes. Clock-gate enables vote for the gate's unit. Scan pins count only for")
    print("cells that reach nothing else (scan-enable tree, chain buffers), and a cell that still has no")
    print("vote takes the unit of the driver of its first input ('by scan/fan-in' counts both).")

    # ------------------------------------------------------------------------
    # Memories
    # ------------------------------------------------------------------------

    # Accesses a batch needs. Each word of the sounding is written once and
    # read once for every block that uses its user (one own block, and a cross
    # block for each pair). Preparation reads both own blocks, the slot's queue
    # word and, once the engine has written it, the cross exponent. The queue
    # also takes the request, the engine's slot word and the result, and gives
    # the engine its request and the result port its result.
    users = beats // batches // ANTENNAS
    pairs = requests // batches
    words = ANTENNAS // BANKS
    needed = {}
    for bank in range(BANKS):
        needed[f"u_bank{bank}"] = (words * (users + 2 * pairs), beats // batches // BANKS)
    needed["u_own"] = (2 * 4 * pairs, 4 * users)
    for macro in range(2):
        slots = len(range(macro, pairs, 2))
        needed[f"u_cross{macro}"] = (4 * slots, 4 * slots)
    needed["u_queue"] = (3 * pairs + pairs, 3 * pairs)

    clock_energies = read_clock_energy(os.path.dirname(options.power))
    rows = []
    memory_total = [0.0, 0.0, 0.0]
    for name, entry in sorted(power.items()):
        if not is_macro(entry[0]):
            continue
        unit = name.split(".")[0]
        pins = netlist.pins.get(name, {})
        enable = net_activity(pins.get("ce_in"), netlist, activity) or activity.get(f"{name}.ce_in", (0.0, 0.0))
        write = net_activity(pins.get("we_in"), netlist, activity) or activity.get(f"{name}.we_in", (0.0, 0.0))
        clock = net_activity(pins.get("clk"), netlist, activity) or activity.get(f"{name}.clk", (0.0, 0.0))
        # Both strobes change only at clock edges in the zero-delay run, so the
        # share of time high is the share of cycles enabled. The write strobe
        # is a term of the enable in the RTL, so writes are a subset.
        enabled = enable[1] * cycles / batches
        writes = write[1] * cycles / batches
        reads = enabled - writes
        runs = enable[0] * seconds / 2 / batches
        read_need, write_need = needed.get(unit, (0, 0))
        fixed = macro_limits.get(entry[0], 0.0) * 1e-3
        idle = clock_energies.get(entry[0], 0.0) * 1e-12 * clock[0] * (1.0 - enable[1])
        memory_total[0] += entry[4]
        memory_total[1] += fixed
        memory_total[2] += idle
        rows.append([unit, f"{reads:.0f}", read_need, f"{writes:.0f}", write_need, f"{runs:.0f}",
                     f"{100 * enable[1]:.1f}", mw(entry[4]), mw(idle)])
    rows.append(["memories", "", "", "", "", "", "", mw(memory_total[0]), mw(memory_total[2])])
    table(["memory", "reads/batch", "needed", "writes/batch", "needed", "ce runs", "enabled %", "mW",
           "idle clock mW"], rows, "1c Memory accesses per batch")
    print("Reads and writes are the share of time that ce_in and we_in are high, times the workload's cycles,")
    print("per batch ('ce runs' is half the ce_in toggles: reads come in runs of two in the banks). 'needed' is")
    print("what the algorithm asks for: every sounding word written once and read for its own block and each")
    print("cross block of its user, own rows written once and read for both users of each pair, cross rows")
    print("written and read once, queue request, slot word and result written, and read by the engine, by")
    print("preparation twice (slot word, cross exponent) and by the result port. 'mW' is the Liberty power,")
    print("and 'idle clock mW' the part of it that is clock-pin energy in cycles with ce_in low. The sign-off")
    print(f"adds a fixed figure per macro from its limits ({memory_total[0] * 1e3:.2f} + "
          f"{memory_total[1] * 1e3:.2f} = {(memory_total[0] + memory_total[1]) * 1e3:.2f} mW).")

    # ------------------------------------------------------------------------
    # Register banks clocked while they hold
    # ------------------------------------------------------------------------

    flops = {}
    samples = collections.defaultdict(list)
    for name, entry in logic.items():
        if groups[name] != "registers":
            continue
        pins = netlist.pins.get(name, {})
        clock = net_activity(pins.get("CLK"), netlist, activity)
        output = net_activity(pins.get("QN", pins.get("Q")), netlist, activity)
        data = net_activity(pins.get("D"), netlist, activity)
        if not clock:
            continue
        rates = (clock[0], data[0] if data else 0.0, output[0] if output else 0.0)
        flops[name] = rates
        samples[entry[0]].append((rates, entry[1]))
    energies = {cell: clock_energy(entries) for cell, entries in samples.items()}
    fallback = clock_energy([sample for entries in samples.values() for sample in entries])

    # Clock-net power is charged to the net's driver, so each register takes
    # the share of it that its pin adds to the loads.
    net_share = {}
    for name in flops:
        net = netlist.pins[name]["CLK"]
        if net not in net_share:
            driver = netlist.driver.get(net, (None, None))[0]
            loads = len(netlist.loads.get(net, [])) or 1
            net_share[net] = (power[driver][2] / loads) if driver in power else 0.0

    # An added gate costs what an ungated clock gate of the design draws
    gate_costs = sorted(entry[4] for name, entry in logic.items()
                        if entry[0].startswith("ICG")
                        and (net_activity(netlist.pins[name].get("CLK"), netlist, activity) or (0,))[0]
                        >= 0.99 * clock_rate)
    gate_cost = gate_costs[len(gate_costs) // 2] if gate_costs else 0.0

    banks = collections.defaultdict(list)
    for name in flops:
        bank = re.sub(r"\[\d+\]$", "", name.split("$")[0])
        banks[bank].append(name)
    candidates = []
    for bank, members in banks.items():
        edges = sum(flops[name][0] for name in members) / 2 / len(members)
        changes = max(flops[name][2] for name in members)
        mean_changes = sum(flops[name][2] for name in members) / len(members)
        hold = max(0.0, 1.0 - changes / edges) if edges else 0.0
        bank_power = sum(power[name][4] for name in members)
        clocked = sum((energies.get(power[name][0]) or fallback) * flops[name][0] + net_share[netlist.pins[name]["CLK"]]
                      for name in members)
        gates = {clock_gate_of(netlist.pins[name]["CLK"], netlist, cells) for name in members}
        gates.discard(None)
        gate = ",".join(sorted(gate.replace(".u_cell", "") for gate in gates)) if gates else "-"
        saving = hold * clocked - (0.0 if gates else gate_cost)
        candidates.append((bank_power * hold, bank, len(members), edges, changes, mean_changes, hold, bank_power,
                           clocked, saving, gate))
    candidates.sort(reverse=True)
    rows = []
    for score, bank, width, edges, changes, mean_changes, hold, bank_power, clocked, saving, gate in \
            candidates[:options.top]:
        rows.append([bank, width, f"{edges * seconds / batches:.0f}", f"{changes * seconds / batches:.0f}",
                     f"{mean_changes * seconds / batches:.0f}", f"{100 * hold:.1f}", mw(bank_power), mw(score),
                     mw(max(saving, 0.0)), gate])
    table(["bank", "bits", "edges/batch", "max Q chg", "mean Q chg", "hold %", "mW", "mW x hold",
           "saving mW", "clock gate"], rows, f"1d Register banks clocked while they hold (top {options.top})")
    examples = ", ".join(f"{cell} {energy * 1e15:.2f} fJ" for cell, energy in sorted(energies.items())
                         if energy and len(samples[cell]) > 100)
    print("Edges are rising clock edges at the bank's CLK pins, Q changes the output-net toggles of its most")
    print("active bit and the mean bit. 'hold %' is the share of edges at which even the most active bit keeps")
    print("its value, which is the best an exact load enable could do. The saving is that share of the")
    print("clock-pin power and of the leaf net's switching, less one ungated clock gate")
    print(f"({mw(gate_cost)} mW) for a bank not yet behind one. 'clock gate' names the gate on the CLK path.")
    print(f"Clock-pin energy per toggle, from a fit of each flop's internal power on its clock, D and Q rates:")
    print(f"{examples}.")
    ungated = [entry for entry in candidates if entry[10] == "-"]
    print(f"All {len(candidates)} banks: {mw(sum(entry[7] for entry in candidates))} mW, saving bound "
          f"{mw(sum(max(entry[9], 0.0) for entry in candidates))} mW. The {len(ungated)} banks on the free-running "
          f"clock: {sum(entry[2] for entry in ungated)} bits, {mw(sum(entry[7] for entry in ungated))} mW, "
          f"saving bound {mw(sum(max(entry[9], 0.0) for entry in ungated))} mW.")
    return status


if __name__ == "__main__":
    sys.exit(main())
