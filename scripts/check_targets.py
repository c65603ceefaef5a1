#!/usr/bin/env python3
# ============================================================================
# check_targets.py    Layout targets that sign-off does not measure
# ============================================================================

import argparse
import functools
import os
import re
import subprocess
import sys
import tomllib

from level_settings import SettingsError, check_settings

SCRIPT_DIR          = os.path.dirname(os.path.abspath(__file__))
SLVT_SHARE_LIMIT    = 35.0
M7_FREE_SHARE       = 100.0 / 3
PHYSICAL_ONLY       = r"^(TAPCELL|FILLER|DECAP)"
FLOORPLAN_TIMEOUT_S = 600
CLOCK_PORTS         = ("clk", "pclk")

# Clock-tree cells by master: the input that the clock enters and the output
CLOCK_PASS_THROUGH = [
    (r"^(BUF|INV|CKINV|HB)", "A", "Y"),
    (r"^ICG", "CLK", "GCLK"),
]

# The plan of about 50,000 cells is read as within a fifth either way
PLANNED_CELLS = 50000
CELL_BAND     = 0.20

# The chip balances its tree to these mean insertions of release 1.0, in ps
# (Jonesboro-PSU Integration Notes, section 4), so a later layout keeps them
RELEASE_INSERTION = {("clk", "slow"): 250.0, ("clk", "fast"): 146.6,
                     ("pclk", "slow"): 115.0, ("pclk", "fast"): 67.5}
INSERTION_TOLERANCE = 10.0

# Spare groups: a tie-low cell and 21 spare inputs on each group's net
SPARE_GROUPS   = 48
SPARE_NET_PINS = 22


class Unreadable(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []
        self.notes = []

    def add(self, name, limit, measured, passed):
        self.rows.append((name, limit, measured, "PASS" if passed else "FAIL"))

    def unreadable(self, name, limit, reason):
        self.rows.append((name, limit, reason, "FAIL"))

    def show(self):
        widths = [max(len(row[column]) for row in self.rows + [self.header()]) for column in range(3)]
        for row in [self.header()] + self.rows:
            print(f"{row[0]:{widths[0]}}  {row[1]:{widths[1]}}  {row[2]:{widths[2]}}  {row[3]}")
        for note in self.notes:
            print(note)

    @staticmethod
    def header():
        return ("target", "limit", "measured", "result")

    def failures(self):
        return [row[0] for row in self.rows if row[3] == "FAIL"]


# ============================================================================
# Readers
# ============================================================================

@functools.lru_cache(maxsize=4)
def def_text(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} not available")
    with open(path) as handle:
        text = handle.read()
    for section in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        opened = re.search(rf"^{section} \d+ ;", text, re.M)
        if (opened or section in ("COMPONENTS", "NETS")) and not re.search(rf"^END {section}\s*$", text, re.M):
            raise Unreadable(f"{path} has no complete {section} section")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path} does not end its design")
    return text


def def_masters(path):
    text = def_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(masters)} components read of {section.group(1)}")
    return masters


@functools.lru_cache(maxsize=2)
def def_components(path):
    text = def_text(path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    return dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M))


@functools.lru_cache(maxsize=2)
def def_nets(path):
    text = def_text(path)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise Unreadable(f"{path} has no NETS section")
    net_pins, pin_net = {}, {}
    for match in re.compile(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", re.M).finditer(text, start.end(), end.start()):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        net_pins[match.group(1)] = pins
        for pin in pins:
            pin_net[pin] = match.group(1)
    return net_pins, pin_net


def netlist_masters(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} not available")
    with open(path) as handle:
        text = handle.read()
    bodies = dict(re.findall(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule", text, re.M | re.S))
    if "psu" not in bodies:
        raise Unreadable(f"{path} has no module psu")

    # Modules that synthesis kept whole count once for each instance
    def expand(module, depth):
        if depth > 8:
            raise Unreadable(f"{path} nests modules deeper than expected")
        masters = []
        for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", bodies[module], re.M):
            if master in ("module", "function", "task"):
                continue
            masters += expand(master, depth + 1) if master in bodies else [master]
        return masters

    return expand("psu", 0)


def standard_cells(masters, macro_masters):
    return [master for master in masters
            if master not in macro_masters and not re.match(PHYSICAL_ONLY, master)]


def floorplan_check(layout, floorplan, chains, platform, settings=None):
    command = [sys.executable, os.path.join(SCRIPT_DIR, "check_floorplan.py"), layout,
               "--floorplan", floorplan, "--chains", chains, "--platform", platform]
    if settings:
        command += ["--settings", settings]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=FLOORPLAN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"floorplan check ran past {FLOORPLAN_TIMEOUT_S} s")
    if "Traceback" in result.stderr:
        raise Unreadable("floorplan check crashed: " + result.stderr.strip().splitlines()[-1])
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL) (.*)$", line)
        if match:
            lines[match.group(2)] = match.group(1) == "PASS"
    if not lines:
        raise Unreadable("floorplan check printed no result: "
                         + " ".join((result.stdout + result.stderr).split()[-12:]))
    return lines


def find_line(lines, pattern):
    for text, passed in lines.items():
        match = re.match(pattern, text)
        if match:
            return match, passed
    raise Unreadable("floorplan check gave no line for " + pattern.split(" ")[0].lstrip("^"))


def clock_rows(path):
    if not os.path.exists(path):
        raise Unreadable(f"not available ({path} missing)")
    with open(path) as handle:
        text = handle.read()
    rows = []
    for match in re.finditer(r"^(\w+)\s+(\w+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)"
                             r"\s+([-\d.]+)\s+([-\d.]+)\s+(pass|FAIL)\s*$", text, re.M):
        clock, corner, sinks, mean, low, high, skew, ports, offset, window, verdict = match.groups()
        rows.append({"clock": clock, "corner": corner, "sinks": int(sinks), "mean": float(mean),
                     "max": float(high), "skew": float(skew), "offset": float(offset), "window": float(window)})
    limit = re.search(r"Skew limit ([\d.]+) ps", text)
    missing = re.findall(r"^(\w+)\s+(\w+)\s+-\s+no arrivals", text, re.M)
    if missing:
        raise Unreadable(f"{path} has no arrivals for {missing[0][0]} at {missing[0][1]}")
    clocks = {row["clock"] for row in rows}
    if not limit or not {"clk", "pclk"} <= clocks:
        raise Unreadable(f"{path} gives clocks {sorted(clocks)} and "
                         + ("a skew limit" if limit else "no skew limit") + ", not both clocks and a limit")
    return rows, float(limit.group(1))


# ============================================================================
# Targets
# ============================================================================

def check_floorplan_targets(table, options):
    names = ("starting utilization", "M7 tracks free of block metal")
    limits = [f"{options.utilization:g} %, after the scan swap",
              f">= {options.m7_free_share:.1f} % of tracks, nothing in them"]
    try:
        for path in (options.layout, options.floorplan):
            def_text(path)
        if not os.path.exists(options.chains):
            raise Unreadable(f"{options.chains} not available")
        lines = floorplan_check(options.layout, options.floorplan, options.chains, options.platform,
                                options.settings)
        match, passed = find_line(
            lines, r"^utilization after the scan swap ([\d.]+) % \(target ([\d.]+) \+- ([\d.]+)\)")
        value, target, tolerance = map(float, match.groups())
        table.add(names[0], f"{target:g} % +- {tolerance:g}, after the scan swap",
                  f"{value:.2f} % ({os.path.basename(options.floorplan)})", passed)
    except Unreadable as reason:
        table.unreadable(names[0], limits[0], str(reason))
        table.unreadable(names[1], limits[1], str(reason))
        return
    try:
        match, reserved_ok = find_line(lines, r"^M7 bands reserve (\d+) of (\d+) tracks")
        _, clear = find_line(lines, r"^no block metal in the M7 bands")
        reserved, tracks = int(match.group(1)), int(match.group(2))
        share = 100.0 * reserved / tracks
        table.add(names[1], limits[1],
                  f"{share:.1f} % ({reserved} of {tracks}), " + ("no metal in them" if clear else "metal in them"),
                  reserved_ok and clear and share >= options.m7_free_share)
    except Unreadable as reason:
        table.unreadable(names[1], limits[1], str(reason))


def check_slvt(table, options):
    name, limit = "SLVT share of cells", f"<= {options.slvt_limit:g} %"
    try:
        cells = standard_cells(def_masters(options.layout), options.macro_masters)
    except Unreadable as reason:
        table.unreadable(name, limit, str(reason))
        return
    if not cells:
        table.unreadable(name, limit, f"no standard cells in {options.layout}")
        return
    slvt = sum(master.endswith("_SL") for master in cells)
    share = 100.0 * slvt / len(cells)
    table.add(name, limit, f"{share:.1f} % ({slvt} of {len(cells)}, {os.path.basename(options.layout)})",
              share <= options.slvt_limit)


def check_cells(table, options):
    low, high = PLANNED_CELLS * (1 - CELL_BAND), PLANNED_CELLS * (1 + CELL_BAND)
    try:
        with open(options.limits, "rb") as handle:
            high = min(high, tomllib.load(handle)["cells"])
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        for name in ("standard cells, synthesis", "standard cells, layout"):
            table.unreadable(name, f"{low:,.0f} to {high:,.0f}", f"no cell ceiling in {options.limits}: {error}")
        return
    limit = f"{low:,.0f} to {high:,.0f}"
    for name, path, reader in (("standard cells, synthesis", options.synth, netlist_masters),
                               ("standard cells, layout", options.layout, def_masters)):
        try:
            count = len(standard_cells(reader(path), options.macro_masters))
        except Unreadable as reason:
            table.unreadable(name, limit, str(reason))
            continue
        table.add(name, limit, f"{count:,} ({100.0 * count / PLANNED_CELLS - 100:+.1f} % on the plan, "
                  f"{os.path.basename(path)})", low <= count <= high)


def clock_tree(path, port):
    """Clock-tree cells reached from a clock port, and those of them whose output drives nothing."""
    masters = def_components(path)
    net_pins, pin_net = def_nets(path)
    if ("PIN", port) not in pin_net:
        raise Unreadable(f"no net on port {port} in {path}")
    cells, unloaded = [], []
    waiting, visited = [pin_net[("PIN", port)]], set()
    while waiting:
        net = waiting.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in net_pins[net]:
            rule = next((rule for rule in CLOCK_PASS_THROUGH
                         if re.match(rule[0], masters.get(instance, "")) and pin == rule[1]), None)
            if rule is None:
                continue
            cells.append(instance)
            output = pin_net.get((instance, rule[2]))
            if output is None or all(connection == (instance, rule[2]) for connection in net_pins[output]):
                unloaded.append(instance)
            else:
                waiting.append(output)
    return cells, unloaded


def check_unloaded(table, options):
    for port in CLOCK_PORTS:
        name = f"unloaded clock-tree buffers, {port}"
        try:
            cells, unloaded = clock_tree(options.layout, port)
        except Unreadable as reason:
            table.unreadable(name, "0", str(reason))
            continue
        table.add(name, "0", f"{len(unloaded)} of {len(cells):,} tree cells ({os.path.basename(options.layout)})",
                  bool(cells) and not unloaded)
        if unloaded:
            table.notes.append(f"unloaded on {port}: {', '.join(sorted(unloaded, key=natural_order))}")


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_clocks(table, options):
    name = "clock skew and insertion delay"
    try:
        rows, skew_limit = clock_rows(options.clock_report)
    except Unreadable as reason:
        table.unreadable(name, "from the clock report", str(reason))
        return
    if options.skew_limit is not None and skew_limit != options.skew_limit:
        table.unreadable(name, f"skew <= {options.skew_limit:g} ps",
                         f"{options.clock_report} is judged at {skew_limit:g} ps, not at the settings' "
                         f"{options.skew_limit:g} ps")
        return
    for row in rows:
        table.add(f"clock skew and insertion, {row['clock']} {row['corner']}",
                  f"skew <= {skew_limit:g} ps, ports within {row['window']:g} ps of the mean",
                  f"skew {row['skew']:.1f} ps, insertion mean {row['mean']:.1f} ps and max {row['max']:.1f} ps, "
                  f"ports within {row['offset']:.1f} ps",
                  row["max"] > 0.0 and 0.0 <= row["skew"] <= skew_limit and row["offset"] <= row["window"])


def check_insertion(table, options):
    name = "mean clock insertion against release 1.0"
    try:
        rows, _ = clock_rows(options.clock_report)
    except Unreadable as reason:
        table.unreadable(name, "from the clock report", str(reason))
        return
    found = {(row["clock"], row["corner"]): row["mean"] for row in rows}
    for key, reference in options.insertion.items():
        label = f"mean insertion, {key[0]} {key[1]}"
        limit = f"{reference:.1f} +/- {INSERTION_TOLERANCE:g} ps"
        if key not in found:
            table.unreadable(label, limit, f"no row in {options.clock_report}")
            continue
        table.add(label, limit, f"{found[key]:.1f} ps ({found[key] - reference:+.1f})",
                  abs(found[key] - reference) <= INSERTION_TOLERANCE)


def check_spares(table, options):
    name = "spare cells, tied and unloaded"
    limit = f"{options.spare_groups} groups of {options.spare_group_cells}, every input on its group's tie-low net"
    try:
        masters = def_components(options.layout)
        net_pins, _ = def_nets(options.layout)
    except Unreadable as reason:
        table.unreadable(name, limit, str(reason))
        return
    spares = {instance for instance in masters if re.match(r"^spare_\d+_", instance)}
    faults = []
    tie_nets = 0
    for net, pins in net_pins.items():
        on_net = [instance for instance, _ in pins if instance in spares]
        if not on_net:
            continue
        group = re.match(r"^spare_(\d+)_tie_lo$", net)
        if not group:
            faults.append(f"{on_net[0]} on net {net}")
            continue
        tie_nets += 1
        if len(pins) != SPARE_NET_PINS or any(not instance.startswith(f"spare_{group.group(1)}_")
                                              for instance, _ in pins):
            faults.append(f"net {net} holds {len(pins)} pins")
    connected = {instance for pins in net_pins.values() for instance, _ in pins if instance in spares}
    faults += [f"{instance} unconnected" for instance in sorted(spares - connected)]
    expected = options.spare_groups * options.spare_group_cells
    table.add(name, limit, f"{len(spares)} cells on {tie_nets} tie nets, {len(faults)} faults "
              f"({os.path.basename(options.layout)})",
              len(spares) == expected and tie_nets == options.spare_groups and not faults)
    if faults:
        table.notes.append("spare faults: " + "; ".join(faults[:5]))


def read_spare_map(path, start):
    """Net that each pin of the map joins, by name, with nets of the start layout looked up there."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} not available")
    _, start_pin_net = def_nets(start)
    wanted = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields or (fields[0] == "link" and len(fields) == 3):
                continue
            shape = (fields[0], len(fields), fields[3] if len(fields) > 3 else None)
            if shape == ("connect", 5, "new"):
                wanted[(fields[1], fields[2])] = fields[4]
            elif shape == ("connect", 6, "net"):
                if (fields[4], fields[5]) not in start_pin_net:
                    raise Unreadable(f"{path}:{number} names {fields[4]}/{fields[5]}, on no net of {start}")
                wanted[(fields[1], fields[2])] = start_pin_net[(fields[4], fields[5])]
            elif fields[0] == "open" and len(fields) == 3:
                wanted[(fields[1], fields[2])] = None
            else:
                raise Unreadable(f"{path}:{number} unparsed: {line.strip()}")
    if not wanted:
        raise Unreadable(f"{path} connects no pin")
    return wanted


def check_mapped_spares(table, options):
    name = "spare cells, mapped and tied"
    limit = (f"{options.spare_groups} groups of {options.spare_group_cells}, pins as {os.path.basename(options.spare_map)} gives, "
             "other inputs on the group's tie-low net")
    try:
        masters = def_components(options.layout)
        net_pins, pin_net = def_nets(options.layout)
        start_nets, _ = def_nets(options.spare_start)
        wanted = read_spare_map(options.spare_map, options.spare_start)
    except Unreadable as reason:
        table.unreadable(name, limit, str(reason))
        return
    spares = {instance for instance in masters if re.match(r"^spare_\d+_", instance)}

    # Release 1.1 places every spare input on its group's tie net and leaves
    # every output open, so a pin that the map does not name stays as it was
    expected = {}
    for net, pins in start_nets.items():
        for instance, pin in pins:
            if instance in spares:
                expected[(instance, pin)] = net
    expected.update(wanted)

    faults = []
    for (instance, pin), net in sorted(expected.items()):
        found = pin_net.get((instance, pin))
        if found != net:
            faults.append(f"{instance}/{pin} on {found or 'no net'}, not {net}")
    for net, pins in net_pins.items():
        group = re.match(r"^spare_(\d+)_tie_lo$", net)
        for instance, pin in pins:
            if instance in spares and (instance, pin) not in expected:
                faults.append(f"{instance}/{pin} on {net}, which neither the map nor release 1.1 gives it")
            elif group and not instance.startswith(f"spare_{group.group(1)}_"):
                faults.append(f"{instance}/{pin} on {net}")
    tie_nets = [net for net in net_pins if re.match(r"^spare_\d+_tie_lo$", net)]
    tied = sum(len(net_pins[net]) for net in tie_nets) - len(tie_nets)
    mapped = sum(instance in spares and net is not None for (instance, _), net in wanted.items())
    table.add(name, limit, f"{len(spares)} cells, {mapped} pins mapped, {tied} inputs tied on {len(tie_nets)} nets, "
              f"{len(faults)} faults ({os.path.basename(options.layout)})",
              len(spares) == options.spare_groups * options.spare_group_cells and len(tie_nets) == options.spare_groups
              and not faults)
    if faults:
        table.notes.append("spare faults: " + "; ".join(faults[:5]))


# ============================================================================
# Main
# ============================================================================

TARGETS = {
    "floorplan": check_floorplan_targets,
    "slvt":      check_slvt,
    "cells":     check_cells,
    "clocks":    check_clocks,
    "unloaded":  check_unloaded,
    "insertion": check_insertion,
    "spares":    check_spares,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--clock-report", required=True, help="clock skew and insertion delay report")
    parser.add_argument("--limits", default="signoff/psu.limits.toml", help="limits file, for the cell ceiling")
    parser.add_argument("--slvt-limit", type=float, help="largest SLVT share, per cent")
    parser.add_argument("--settings", help="settings file of a level, which gives its floorplan and limits "
                                           "in place of release 1.1's")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--only", help=f"some of {', '.join(TARGETS)}")
    parser.add_argument("--spare-map", help="spare map of a metal change; spares are then checked against it")
    parser.add_argument("--spare-start", help="layout before the change, which names the nets of the map")
    options = parser.parse_args()
    if bool(options.spare_map) != bool(options.spare_start):
        parser.error("--spare-map and --spare-start go together")

    # Limits, from the level's settings or release 1.1's
    defaults = list(TARGETS)
    table = Table()
    if options.settings and options.slvt_limit is not None:
        parser.error("--settings gives the SLVT bar, so --slvt-limit goes without it")
    try:
        settings = check_settings(options.settings)
        options.spare_group_cells = settings.integer("spare_group_cells")
        options.macro_masters = settings.words("macro_masters")
    except SettingsError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed: settings")
        return 1
    if options.settings:
        try:
            options.slvt_limit = settings.number("slvt_limit")
            options.spare_groups = settings.integer("spare_groups")
            options.skew_limit = settings.number("skew_limit")
            options.utilization = 100.0 * settings.number("utilization")
            options.m7_free_share = 100.0 * settings.integer("band_tracks") / settings.integer("band_period")
            # The tree stage's targets: a mean at the slow corner for each clock
            options.insertion = {(clock, "slow"): float(mean)
                                 for clock, mean in settings.rows("insertion_targets", 2)}
        except (SettingsError, ValueError) as error:
            print(f"FAIL {error}")
            print("0 passed, 1 failed: settings")
            return 1
        if not options.insertion:
            defaults.remove("insertion")
            table.notes.append(f"mean clock insertion is not bounded: {options.settings} sets no insertion targets")
    else:
        options.slvt_limit = SLVT_SHARE_LIMIT if options.slvt_limit is None else options.slvt_limit
        options.spare_groups = SPARE_GROUPS
        options.skew_limit = None
        options.utilization = 46.0
        options.m7_free_share = M7_FREE_SHARE
        options.insertion = RELEASE_INSERTION

    chosen = [name.strip() for name in (options.only or ",".join(defaults)).split(",") if name.strip()]
    unknown = [name for name in chosen if name not in TARGETS]
    if unknown or not chosen:
        parser.error(f"--only takes some of {', '.join(TARGETS)}, not {options.only!r}")
    if "insertion" in chosen and not options.insertion:
        parser.error(f"--only names insertion, but {options.settings} sets no insertion targets")

    for name, check in TARGETS.items():
        if name == "spares" and options.spare_map:
            check = check_mapped_spares
        if name in chosen:
            check(table, options)
    table.show()

    failures = table.failures()
    print(f"{len(table.rows) - len(failures)} passed, {len(failures)} failed"
          + (f": {'; '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
