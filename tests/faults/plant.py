#!/usr/bin/env python3
# ============================================================================
# plant.py    Damage a built layout file for a fault
# ============================================================================

import argparse
import csv
import re
import sys

PHYSICAL_ONLY = r"^(TAPCELL|FILLER|DECAP)"


def fail(message):
    print(f"plant: {message}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def section_span(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        fail(f"no {name} section")
    return start.end(), end.start()


# The connections of a net run from its name to its first '+' or ';'
def net_head(text, net):
    start, end = section_span(text, "NETS")
    match = re.compile(rf"^\s*- {re.escape(net)}(?=\s)((?:\s+\( \S+ \S+ \))*)", re.M).search(text, start, end)
    if not match:
        fail(f"no net {net}")
    return match.start(1), match.end(1)


def splice(text, edits):
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def connections(text, span):
    return re.findall(r"\( (\S+) (\S+) \)", text[span[0]:span[1]])


def net_of(text, instance, pin):
    start, end = section_span(text, "NETS")
    token = re.compile(rf"\( {re.escape(instance)} {re.escape(pin)} \)")
    hit = token.search(text, start, end)
    if not hit:
        fail(f"{instance}/{pin} is on no net")
    names = list(re.compile(r"^\s*- (\S+)", re.M).finditer(text, start, hit.start()))
    return names[-1].group(1)


# ============================================================================
# Faults
# ============================================================================

def break_chain(options):
    chain_flops, current = [], None
    for line in read(options.chains).splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif line.startswith("  ") and current == options.chain:
            chain_flops.append(line.strip())
    if len(chain_flops) < 3:
        fail(f"chain {options.chain} has {len(chain_flops)} flops")
    flop = chain_flops[len(chain_flops) // 2]

    text = read(options.layout)
    span = net_head(text, net_of(text, flop, "SI"))
    head = re.sub(rf"\s+\( {re.escape(flop)} SI \)", "", text[span[0]:span[1]], count=1)
    write(options.layout, splice(text, [(span, head)]))
    print(f"plant: {flop}, flop {len(chain_flops) // 2 + 1} of chain {options.chain}, has its SI cut")


def unload_clock_buffer(options):
    text = read(options.layout)
    start, end = section_span(text, "NETS")
    leaves = sorted(set(re.compile(r"^\s*- (clknet_leaf_\d+_clk)\b", re.M).findall(text, start, end)),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    for net in leaves:
        output = net_head(text, net)
        pins = connections(text, output)
        drivers = [pin for pin in pins if pin[1] == "Y" and pin[0].startswith("clkbuf_leaf_")]
        if len(drivers) == 1 and len(pins) > 1:
            break
    else:
        fail("no leaf buffer of clk with a load")
    buffer = drivers[0][0]
    loads = [pin for pin in pins if pin != drivers[0]]

    # The loads move up to the buffer's input net, so that they stay clocked
    upper = net_head(text, net_of(text, buffer, "A"))
    moved = "".join(f" ( {instance} {pin} )" for instance, pin in loads)
    write(options.layout, splice(text, [(output, f" ( {buffer} Y )"), ((upper[1], upper[1]), moved)]))
    print(f"plant: {buffer} loses its {len(loads)} loads on {net}")


def swap_to_slvt(options):
    text = read(options.layout)
    start, end = section_span(text, "COMPONENTS")
    body = text[start:end]
    cells = [cell for cell in re.findall(r"^\s*- \S+ (\S+)_ASAP7_75t_(L|SL|R) ", body, re.M)
             if not re.match(PHYSICAL_ONLY, cell[0])]
    wanted = int(options.share / 100.0 * len(cells)) + 1 - sum(flavour == "SL" for _, flavour in cells)
    swapped = 0

    def swap(match):
        nonlocal swapped
        if swapped >= wanted or match.group(3) == "SL" or re.match(PHYSICAL_ONLY, match.group(2)):
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}_ASAP7_75t_SL "

    body = re.sub(r"^(\s*- \S+ (\S+?))_ASAP7_75t_(L|SL|R) ", swap, body, flags=re.M)
    write(options.layout, splice(text, [((start, end), body)]))
    print(f"plant: {swapped} of {len(cells)} cells swapped to SLVT")


def move_macro(options):
    text = read(options.layout)
    place = re.compile(rf"^\s*- {re.escape(options.macro)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M)
    match = place.search(text)
    if not match:
        fail(f"no placed macro {options.macro}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x = int(match.group(1)) + round(options.dx * units)
    write(options.layout, splice(text, [(match.span(1), str(x))]))
    print(f"plant: {options.macro} moved by {options.dx:g} um in x")


def move_pin(options):
    text = read(options.layout)
    start, end = section_span(text, "PINS")
    place = re.compile(rf"^\s*- {re.escape(options.pin)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M)
    match = place.search(text, start, end)
    if not match:
        fail(f"no placed pin {options.pin}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    x, y = int(match.group(1)), int(match.group(2))

    # The pin keeps its depth from the edge that it leaves
    depth = min(x - die[0], die[2] - x, y - die[1], die[3] - y)
    along = round(options.at * units)
    x, y = {"west": (die[0] + depth, along), "east": (die[2] - depth, along),
            "south": (along, die[1] + depth), "north": (along, die[3] - depth)}[options.edge]
    write(options.layout, text[:match.start(1)] + f"{x} {y}" + text[match.end(2):])
    print(f"plant: {options.pin} moved to the {options.edge} edge at {options.at:g} um")


def late_register(options):
    with open(options.arrivals, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)
    chosen = [row for row in rows if row["clock"] == options.clock and row["corner"] == options.corner]
    if not chosen:
        fail(f"no arrivals for {options.clock} at {options.corner}")
    latest = max(chosen, key=lambda row: float(row["early"]) + float(row["late"]))
    for edge in ("early", "late"):
        latest[edge] = f"{float(latest[edge]) + options.delay:.3f}"
    with open(options.arrivals, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"plant: {latest['register']} arrives {options.delay:g} ps later on {options.clock} at {options.corner}")


def block_band(options):
    text = read(options.abstract)
    obs = re.search(r"^  OBS\n", text, re.M)
    if not obs:
        fail(f"no OBS section in {options.abstract}")
    x1, x2 = options.x
    shape = f"    LAYER M7 ;\n     RECT  {x1:g} 0 {x2:g} {options.height:g} ;\n"
    write(options.abstract, text[:obs.end()] + shape + text[obs.end():])
    print(f"plant: M7 obstruction from x {x1:g} to {x2:g} um in {options.abstract}")


def retie_pin(options):
    group = re.match(r"^spare_(\d+)_", options.cell)
    if not group:
        fail(f"{options.cell} is not a spare cell")
    text = read(options.layout)
    net = net_of(text, options.cell, options.pin)
    tie = f"spare_{group.group(1)}_tie_lo"
    if net == tie:
        fail(f"{options.cell}/{options.pin} is on {tie} already")
    span = net_head(text, net)
    head = re.sub(rf"\s+\( {re.escape(options.cell)} {re.escape(options.pin)} \)", "", text[span[0]:span[1]], count=1)
    tie_end = net_head(text, tie)[1]
    write(options.layout, splice(text, [(span, head), ((tie_end, tie_end), f" ( {options.cell} {options.pin} )")]))
    print(f"plant: {options.cell}/{options.pin} moved from {net} back to {tie}")


def cut_link(options):
    rows = [line.split("#", 1)[0].split() for line in read(options.map).splitlines()]
    links = [fields[1:] for fields in rows if fields[:1] == ["link"] and len(fields) == 3]
    if not links:
        fail(f"{options.map} links no spare flop")
    text = read(options.layout)
    for flop, mux in links:
        inputs = [fields[2] for fields in rows
                  if len(fields) == 6 and fields[:2] == ["connect", mux] and fields[3] == "net" and fields[5] == "SI"]
        if len(inputs) != 1:
            fail(f"{options.map} gives {mux} {len(inputs)} chain inputs")
        net = net_of(text, mux, inputs[0])
        span = net_head(text, net)
        head = re.sub(rf"\s+\( {re.escape(mux)} {re.escape(inputs[0])} \)", "", text[span[0]:span[1]], count=1)
        text = splice(text, [(span, head)])
        print(f"plant: {mux}/{inputs[0]}, the chain input of {flop}, is taken off {net}")
    write(options.layout, text)


def set_id(options):
    text = read(options.rtl)
    value = int(options.value, 16)
    literal = f"32'h{value >> 16:04X}_{value & 0xFFFF:04X}"
    text, count = re.subn(r"(\bID_VALUE\s*=\s*)32'h[0-9A-Fa-f_]+", rf"\g<1>{literal}", text)
    if count != 1:
        fail(f"{count} ID_VALUE definitions in {options.rtl}")
    write(options.rtl, text)
    print(f"plant: ID_VALUE is {literal} in {options.rtl}")


# ============================================================================
# Main
# ============================================================================

def untie_spare(options):
    text = read(options.layout)
    net = f"spare_{options.group:02d}_tie_lo"
    span = net_head(text, net)
    inputs = [pin for pin in connections(text, span) if not pin[0].endswith("_tie_1")]
    if not inputs:
        fail(f"no spare input on {net}")
    instance, pin = inputs[0]
    head = re.sub(rf"\s+\( {re.escape(instance)} {re.escape(pin)} \)", "", text[span[0]:span[1]], count=1)
    write(options.layout, splice(text, [(span, head)]))
    print(f"plant: {instance}/{pin} is taken off {net}")


def main():
    parser = argparse.ArgumentParser()
    faults = parser.add_subparsers(dest="fault", required=True)

    fault = faults.add_parser("break-chain", help="cut the scan input of one flop in the middle of a chain")
    fault.add_argument("layout")
    fault.add_argument("--chains", required=True)
    fault.add_argument("--chain", type=int, required=True)
    fault.set_defaults(plant=break_chain)

    fault = faults.add_parser("unload-clock-buffer", help="move the loads of a clk leaf buffer to its input net")
    fault.add_argument("layout")
    fault.set_defaults(plant=unload_clock_buffer)

    fault = faults.add_parser("swap-to-slvt", help="swap cells to SLVT up to a share of all cells")
    fault.add_argument("layout")
    fault.add_argument("--share", type=float, required=True, help="per cent")
    fault.set_defaults(plant=swap_to_slvt)

    fault = faults.add_parser("move-macro", help="shift a placed macro along x")
    fault.add_argument("layout")
    fault.add_argument("--macro", required=True)
    fault.add_argument("--dx", type=float, required=True, help="um")
    fault.set_defaults(plant=move_macro)

    fault = faults.add_parser("move-pin", help="move a signal pin to another edge of the die")
    fault.add_argument("layout")
    fault.add_argument("--pin", required=True)
    fault.add_argument("--edge", required=True, choices=("north", "south", "east", "west"))
    fault.add_argument("--at", type=float, required=True, help="um along the edge")
    fault.set_defaults(plant=move_pin)

    fault = faults.add_parser("late-register", help="delay the latest register of a clock and corner")
    fault.add_argument("arrivals")
    fault.add_argument("--clock", required=True)
    fault.add_argument("--corner", required=True)
    fault.add_argument("--delay", type=float, required=True, help="ps")
    fault.set_defaults(plant=late_register)

    fault = faults.add_parser("block-band", help="add an M7 obstruction to the abstract")
    fault.add_argument("abstract")
    fault.add_argument("--x", type=float, nargs=2, required=True, help="um, west and east")
    fault.add_argument("--height", type=float, required=True, help="um")
    fault.set_defaults(plant=block_band)

    fault = faults.add_parser("untie-spare", help="take one spare input off its group's tie net")
    fault.add_argument("layout")
    fault.add_argument("--group", type=int, required=True)
    fault.set_defaults(plant=untie_spare)

    fault = faults.add_parser("retie-pin", help="move a spare pin of a metal change back to its group's tie net")
    fault.add_argument("layout")
    fault.add_argument("--cell", required=True)
    fault.add_argument("--pin", required=True)
    fault.set_defaults(plant=retie_pin)

    fault = faults.add_parser("cut-link", help="cut the chain input of each spare flop's multiplexer in a spare map")
    fault.add_argument("layout")
    fault.add_argument("--map", required=True)
    fault.set_defaults(plant=cut_link)

    fault = faults.add_parser("set-id", help="give the RTL's ID register another value")
    fault.add_argument("rtl")
    fault.add_argument("--value", required=True, help="hexadecimal")
    fault.set_defaults(plant=set_id)

    options = parser.parse_args()
    options.plant(options)


if __name__ == "__main__":
    main()
