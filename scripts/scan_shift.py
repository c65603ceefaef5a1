#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Shift simulation through every scan chain
# ============================================================================

import argparse
import itertools
import os
import re
import shlex
import subprocess
import sys
import time

from level_settings import SettingsError, check_settings

PLATFORM_DIR         = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_FLAVOURS        = ["L", "SL", "R"]
CELL_GROUPS          = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
PHYSICAL_ONLY        = r"^(TAPCELL|FILLER|DECAP)"
SHIFT_PERIOD_NS      = 10.0
MARGIN_CYCLES        = 8
SIMULATION_TIMEOUT_S = 900
RELEASE_CHAINS       = 16

# Cells that a trace passes through: their input pin, and whether they invert
PASS_THROUGH       = {"BUF": ("A", 0), "HB": ("A", 0), "INV": ("A", 1), "CKINV": ("A", 1)}
CLOCK_PASS_THROUGH = dict(PASS_THROUGH, ICG=("CLK", 0))

# A spare flop has no scan pins, so a spare AOI22 or OAI22 in front of its D
# selects the chain bit by scan_en. The trace finds the inputs that carry
# scan_en and the chain bit, and evaluates the gate in both modes.
LINK_FLOP   = "DFF"
LINK_INPUTS = ("A1", "A2", "B1", "B2")
LINK_MUXES  = {
    "AOI22": lambda pins: not ((pins["A1"] and pins["A2"]) or (pins["B1"] and pins["B2"])),
    "OAI22": lambda pins: not ((pins["A1"] or pins["A2"]) and (pins["B1"] or pins["B2"])),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module psu\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path} holds no module psu")
    instances = {}
    for master, name, pins in re.findall(
            r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body.group(1), re.S | re.M):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^(){}]*|\{[^{}]*\})\)", pins):
            connections[pin] = net_name(net) if not net.strip().startswith("{") else None
        instances[net_name(name)] = (master, connections)
    if re.search(r"^\s*assign\b", body.group(1), re.M):
        fail(f"{path} has assign statements, which the chain trace does not follow")
    return instances


class Connectivity:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                if net and pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.driver[net] = (name, pin)

    def source(self, net, through=PASS_THROUGH):
        """First driver behind buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(64):
            if not net:
                return None, inversions
            if net not in self.driver:
                return ("port", net), inversions
            name, pin = self.driver[net]
            master, connections = self.instances[name]
            kind = next((kind for kind in through if master.startswith(kind)), None)
            if kind is None:
                return (name, pin), inversions
            input_pin, inverts = through[kind]
            inversions += inverts
            net = connections.get(input_pin)
        return None, inversions


# ============================================================================
# Chains
# ============================================================================

def read_chains(path, count):
    if not os.path.exists(path):
        fail(f"chain file {path} is missing")
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 6:
                    fail(f"unparsed chain line: {line.strip()}")
                chains.append({"number": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                               "in": fields[4], "out": fields[5], "flops": []})
            elif chains and line.startswith("  "):
                chains[-1]["flops"].append(unescape(line.strip()))
            else:
                fail(f"unparsed chain line: {line.strip()}")
    if [chain["number"] for chain in chains] != list(range(count)):
        fail(f"{path} lists chains {[chain['number'] for chain in chains]}, not 0 to {count - 1}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['number']} lists {len(chain['flops'])} flops "
                 f"against a length of {chain['length']}")
    return chains


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spare_links(path):
    """Spare flops that the map links into chains, each with its multiplexer and the flop it precedes."""
    if not os.path.exists(path):
        fail(f"spare map {path} is missing")
    outputs, scan_inputs, links = {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            shape = (fields[0], len(fields), fields[3] if len(fields) > 3 else None)
            if shape in (("connect", 5, "new"), ("connect", 6, "net")):
                cell, pin, target = unescape(fields[1]), fields[2], tuple(fields[3:])
                if pin == "QN":
                    outputs[cell] = target
                elif pin == "SI":
                    scan_inputs[target] = cell
            elif fields[0] == "link" and len(fields) == 3:
                links.append((unescape(fields[1]), unescape(fields[2])))
            else:
                fail(f"unparsed spare map line {number}: {line.strip()}")
    joined = {}
    for flop, mux in links:
        if flop not in outputs:
            fail(f"spare map links {flop}, but gives no net for its QN")
        follower = scan_inputs.get(outputs[flop])
        if follower is None:
            fail(f"spare map links {flop}, but no flop takes its SI from {flop}/QN")
        joined[flop] = {"mux": mux, "before": follower}
    if not joined:
        fail(f"spare map {path} links no spare flop into a chain")
    return joined


def join_links(chains, links):
    """The chains with each linked spare flop in front of the flop that now shifts from it."""
    for flop, link in links.items():
        holder = next((chain for chain in chains if link["before"] in chain["flops"]), None)
        if holder is None:
            fail(f"{link['before']}, which shifts from {flop}, is in no chain")
        holder["flops"].insert(holder["flops"].index(link["before"]), flop)
        holder["length"] += 1


def describe(source):
    if source is None:
        return "nothing"
    if source[0] == "port":
        return source[1]
    return f"{source[0]}/{source[1]}"


def trace_link(flop, mux, connections, connectivity, previous, problems):
    """Inversions from the chain bit before a spare flop to its D, through its multiplexer."""
    source, inversions = connectivity.source(connections.get("D"))
    if source != (mux, "Y"):
        problems.append(f"{flop} takes D from {describe(source)}, not from {mux}/Y")
        return inversions
    master, pins = connectivity.instances.get(mux, ("nothing", {}))
    function = next((function for kind, function in LINK_MUXES.items() if master.startswith(kind)), None)
    if function is None:
        problems.append(f"{mux} is a {master}, not one of {', '.join(LINK_MUXES)}")
        return inversions

    roles = {}
    for pin in LINK_INPUTS:
        driver, pin_inversions = connectivity.source(pins.get(pin))
        if driver == ("port", "scan_en"):
            roles[pin] = ("enable", pin_inversions % 2)
        elif previous is not None and driver == previous:
            roles[pin] = ("chain", pin_inversions % 2)
        else:
            roles[pin] = ("other", 0)
    if not any(role == "chain" for role, _ in roles.values()):
        problems.append(f"{flop} shifts through {mux} from none of its inputs, not from {describe(previous)}")
        return inversions
    others = [pin for pin in LINK_INPUTS if roles[pin][0] == "other"]

    def output(enable, bit, values):
        levels = {}
        for pin, (role, inverted) in roles.items():
            if role == "other":
                levels[pin] = values[others.index(pin)]
            else:
                levels[pin] = bool((enable if role == "enable" else bit) ^ inverted)
        return int(function(levels))

    settings = list(itertools.product((False, True), repeat=len(others)))
    shifted = {output(1, bit, values) ^ bit for bit in (0, 1) for values in settings}
    if len(shifted) != 1:
        problems.append(f"{mux} does not pass the chain bit alone while scan_en is high")
        return inversions
    if any(output(0, 0, values) != output(0, 1, values) for values in settings):
        problems.append(f"{mux} passes the chain bit while scan_en is low")
    return inversions + shifted.pop()


def trace_chain(chain, connectivity, links=None):
    """Inversions in front of each flop and before scan_out, in the order of the chain file."""
    links = links or {}
    problems = []
    polarity = []
    inverted = 0
    previous = ("port", chain["in"])
    for flop in chain["flops"]:
        if flop not in connectivity.instances:
            problems.append(f"{flop} is not in the netlist")
            polarity.append(None)
            previous = None
            continue
        master, connections = connectivity.instances[flop]
        if flop in links:
            if not master.startswith(LINK_FLOP):
                problems.append(f"{flop} is a {master}, not a spare flop")
            inversions = trace_link(flop, links[flop]["mux"], connections, connectivity, previous, problems)
        else:
            if not master.startswith("SDF"):
                problems.append(f"{flop} is a {master}, not a scan flop")
            source, inversions = connectivity.source(connections.get("SI"))
            if source != previous:
                problems.append(f"{flop} shifts from {describe(source)}, not from {describe(previous)}")
            enable, _ = connectivity.source(connections.get("SE"))
            if enable != ("port", "scan_en"):
                problems.append(f"{flop} takes its scan enable from {describe(enable)}")
        clock, _ = connectivity.source(connections.get("CLK"), CLOCK_PASS_THROUGH)
        if clock != ("port", chain["clock"]):
            problems.append(f"{flop} is clocked from {describe(clock)}, not from {chain['clock']}")
        inverted += inversions + 1
        polarity.append(inverted % 2)
        previous = (flop, "QN")
    driver = connectivity.driver.get(chain["out"])
    source, inversions = connectivity.source(chain["out"]) if driver else (None, 0)
    if source != previous:
        problems.append(f"{chain['out']} is driven from {describe(source)}, not from {describe(previous)}")
    return polarity, (inverted + inversions) % 2, problems


# ============================================================================
# Stimulus
# ============================================================================

def shift_stream(longest):
    """Bits for scan_in, and the cycles after which every flop is read back.

    An alternating run and a walking one check each chain's length and
    inversion at scan_out. Then each load leaves bit k of its position in
    every flop, so that any two flops of a chain differ in some load and a
    swap or a misorder shows.
    """
    stream = [cycle % 2 for cycle in range(longest + MARGIN_CYCLES)]
    stream += [1] + [0] * (longest + MARGIN_CYCLES)
    reads = []
    bit = 0
    while (1 << bit) <= longest:
        stream += [(position >> bit) & 1 for position in range(longest, 0, -1)]
        reads.append(len(stream))
        bit += 1
    return stream, reads


# ============================================================================
# Simulation files
# ============================================================================

def cell_library(masters, path):
    wanted = {}
    for master in masters:
        match = re.match(r"^(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if match:
            wanted.setdefault(match.group(1), set()).add(match.group(2))
    model_dir = os.path.join(PLATFORM_DIR, "verilog", "stdcell")
    modules = {}
    primitives = {}
    for group in CELL_GROUPS:
        candidates = [name for name in os.listdir(model_dir) if name.startswith(f"asap7sc7p5t_{group}_RVT")]
        if len(candidates) != 1:
            fail(f"no single cell model for {group} in {model_dir}")
        with open(os.path.join(model_dir, candidates[0])) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)
        for module in re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            base = re.match(r"module (\w+)_ASAP7_75t_R", module).group(1)
            modules[base] = module
    lines = ["`timescale 1ns/10ps", "`celldefine"] + list(primitives.values())
    missing = []
    for base, flavours in sorted(wanted.items()):
        for flavour in sorted(flavours):
            if base in modules:
                lines.append(modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
            elif re.match(PHYSICAL_ONLY, base):
                lines.append(f"module {base}_ASAP7_75t_{flavour};\nendmodule")
            else:
                missing.append(f"{base}_ASAP7_75t_{flavour}")
    if missing:
        fail(f"no cell model for {', '.join(missing[:5])}")
    lines.append("`endcelldefine")
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


def harness(chains, stream, reads, path):
    longest = max(chain["length"] for chain in chains)
    width = len(chains)
    half = SHIFT_PERIOD_NS / 2
    bits = "".join(str(bit) for bit in reversed(stream))
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {len(stream)};",
        f"  localparam bit [CYCLES-1:0] STREAM = {len(stream)}'b{bits};",
        "",
        "  logic        clk     = 1'b0;",
        "  logic        pclk    = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire  [{width - 1}:0] scan_out;",
        "",
        "  psu dut (",
        "    .clk (clk), .rst_n (1'b1), .pclk (pclk), .presetn (1'b1),",
        "    .snd_valid (1'b0), .snd_ready (), .snd_data ('0), .snd_user ('0), .snd_antenna ('0),",
        "    .req_valid (1'b0), .req_ready (), .req_data ('0),",
        "    .res_valid (), .res_ready (1'b0), .res_data (),",
        "    .apb_addr ('0), .apb_sel (1'b0), .apb_enable (1'b0), .apb_write (1'b0), .apb_wdata ('0),",
        "    .apb_rdata (), .apb_ready (), .apb_slverr (), .irq (),",
        "    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)",
        "  );",
        "",
        "  // Flop outputs by chain, position 1 next to scan_in in bit 0",
    ]
    for chain in chains:
        lines.append(f"  wire [{longest - 1}:0] state_{chain['number']};")
    for chain in chains:
        number = chain["number"]
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  assign state_{number}[{position}] = dut.\\{flop} .QN;")
        if chain["length"] < longest:
            lines.append(f"  assign state_{number}[{longest - 1}:{chain['length']}] = '0;")
    lines += [
        "",
        "  task automatic show_states(input int cycle);",
    ]
    for chain in chains:
        lines.append(f"    $display(\"STATE %0d {chain['number']} %b\", cycle, "
                     f"state_{chain['number']}[{chain['length'] - 1}:0]);")
    lines += [
        "  endtask",
        "",
        "  initial begin",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      scan_in = {{{width}{{STREAM[cycle - 1]}}}};",
        f"      #{half};",
        "      clk  = 1'b1;",
        "      pclk = 1'b1;",
        f"      #{half};",
        "      clk  = 1'b0;",
        "      pclk = 1'b0;",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        f"      if (cycle inside {{{', '.join(str(read) for read in reads)}}}) begin",
        "        show_states(cycle);",
        "      end",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Verdict
# ============================================================================

def judge(chains, polarities, parities, problems, stream, log_text):
    outputs = {}
    states = {}
    for line in log_text.splitlines():
        fields = line.split()
        if line.startswith("OUT ") and len(fields) == 3:
            outputs[int(fields[1])] = fields[2]
        elif line.startswith("STATE ") and len(fields) == 4:
            states[(int(fields[1]), int(fields[2]))] = fields[3]
    if "SHIFT DONE" not in log_text or len(outputs) != len(stream):
        print("FAIL the simulation did not reach its end")
        return False

    passed = True
    for chain in chains:
        number = chain["number"]
        length = chain["length"]
        findings = []

        wrong = []
        for cycle in range(length, len(stream) + 1):
            seen = outputs[cycle][len(chains) - 1 - number]
            expected = str(stream[cycle - length] ^ parities[number])
            if seen != expected:
                wrong.append(cycle)
        if wrong:
            findings.append(f"scan_out wrong in {len(wrong)} of {len(stream) - length + 1} cycles "
                            f"from cycle {wrong[0]}")

        misplaced = set()
        for (cycle, state_chain), text in sorted(states.items()):
            if state_chain != number:
                continue
            for position, seen in enumerate(reversed(text)):
                if polarities[number][position] is None:
                    continue
                expected = str(stream[cycle - 1 - position] ^ polarities[number][position])
                if seen != expected:
                    misplaced.add(position)
        if misplaced:
            first = chain["flops"][min(misplaced)]
            findings.append(f"{len(misplaced)} flops read back another position's bits, first {first} "
                            f"at position {min(misplaced) + 1}")

        inversion = "inverting" if parities[number] else "non-inverting"
        verdict = "FAIL" if findings or problems[number] else "PASS"
        print(f"{verdict} chain {number:2d} {chain['clock']:4s} {length:4d} flops, {inversion}")
        for finding in findings:
            print(f"     simulation: {finding}")
        for problem in problems[number][:3]:
            print(f"     netlist: {problem}")
        if len(problems[number]) > 3:
            print(f"     netlist: {len(problems[number]) - 3} more")
        passed = passed and verdict == "PASS"
    return passed


# ============================================================================
# Main
# ============================================================================

def macro_masters(settings):
    """Memory masters of a level, release 1.1's three where its settings name none."""
    masters = settings.words("macro_masters")
    if not masters:
        raise SettingsError(f"{settings.where('macro_masters')}: macro_masters is empty")
    return masters


def write_netlist(def_path, netlist_path, work_dir, masters):
    script = os.path.join(work_dir, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_lef {PLATFORM_DIR}/lef/asap7_tech_1x_201209.lef\n")
        for flavour in CELL_FLAVOURS:
            handle.write(f"read_lef {PLATFORM_DIR}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef\n")
        for master in masters:
            handle.write(f"read_lef {PLATFORM_DIR}/lef/{master}.lef\n")
        handle.write(f"read_def {def_path}\nwrite_verilog {netlist_path}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    with open(os.path.join(work_dir, "write_netlist.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(netlist_path):
        fail(f"no netlist written from {def_path} (log in {work_dir}/write_netlist.log)")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="stitched layout")
    source.add_argument("--netlist", help="stitched netlist, in place of a layout")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch")
    parser.add_argument("--spare-map", help="spare map of a metal change, whose linked spare flops join chains")
    parser.add_argument("--work", required=True, help="build folder of the run")
    parser.add_argument("--models", default="tb/models", help="memory models")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--settings", help="settings file of a level, which gives scan_chains and macro_masters")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {seed} filled in")
    options = parser.parse_args()

    # The last chain is pclk's and the others are clk's
    count = RELEASE_CHAINS
    try:
        settings = check_settings(options.settings)
        if options.settings:
            count = settings.integer("scan_chains")
        masters = macro_masters(settings)
    except SettingsError as error:
        fail(str(error))

    start = time.time()
    work_dir = os.path.abspath(options.work)
    os.makedirs(work_dir, exist_ok=True)

    # Netlist
    if options.def_path:
        if not os.path.exists(options.def_path):
            fail(f"{options.def_path} is missing")
        chains_time = os.path.getmtime(options.chains) if os.path.exists(options.chains) else 0
        if chains_time > os.path.getmtime(options.def_path):
            fail(f"{options.chains} is newer than {options.def_path}, so they come from different layout runs")
        netlist = os.path.join(work_dir, "psu_stitched.v")
        write_netlist(os.path.abspath(options.def_path), netlist, work_dir, masters)
    else:
        netlist = os.path.abspath(options.netlist)
        if not os.path.exists(netlist):
            fail(f"{netlist} is missing")
    instances = read_netlist(netlist)
    connectivity = Connectivity(instances)
    netlist_time = time.time() - start

    # Chain trace
    chains = read_chains(options.chains, count)
    links = {}
    if options.spare_map:
        links = read_spare_links(options.spare_map)
        join_links(chains, links)
    polarities, parities, problems = {}, {}, {}
    for chain in chains:
        polarities[chain["number"]], parities[chain["number"]], problems[chain["number"]] = \
            trace_chain(chain, connectivity, links)
    clocks = [chain["clock"] for chain in chains]
    if clocks != ["clk"] * (count - 1) + ["pclk"]:
        fail(f"chain clocks are {clocks}, not clk for 0 to {count - 2} and pclk for {count - 1}")

    # Simulation files
    stream, reads = shift_stream(max(chain["length"] for chain in chains))
    library = os.path.join(work_dir, "cells.v")
    cell_library({master for master, _ in instances.values()}, library)
    bench = os.path.join(work_dir, "scan_shift_tb.sv")
    harness(chains, stream, reads, bench)
    memories = [os.path.abspath(os.path.join(options.models, f"{master}.sv")) for master in masters]
    for path in memories:
        if not os.path.exists(path):
            fail(f"memory model {path} is missing")
    with open(os.path.join(work_dir, "files.f"), "w") as handle:
        handle.write("\n".join([library] + memories + [netlist, bench]) + "\n")

    # Simulation
    simulation_start = time.time()
    command = shlex.split(options.simulate.format(files=os.path.join(work_dir, "files.f"), top="scan_shift_tb",
                                                  seed=options.seed))
    log_path = os.path.join(work_dir, "simulation.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=work_dir,
                                timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_TIMEOUT_S} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    simulation_time = time.time() - simulation_start
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        fail(f"simulation exited with {result.returncode} (log in {log_path})")

    # Verdict
    passed = judge(chains, polarities, parities, problems, stream, result.stdout)
    print(f"Scan shift of {os.path.relpath(options.def_path or netlist)}: "
          f"{len(stream)} cycles at {SHIFT_PERIOD_NS:g} ns, {len(reads)} loads read back, "
          f"netlist {netlist_time:.0f} s, simulation {simulation_time:.0f} s, "
          f"total {time.time() - start:.0f} s")
    print("PASS scan shift" if passed else "FAIL scan shift")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
