#!/usr/bin/env python3
# ============================================================================
# def_eco.py    Held wiring and spliced nets of the metal ECO
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

# Masks that a metal-only change of release 1.2 may touch
CHANGEABLE = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}

# Layers that the changed nets route on and that the abstract obstructs
ROUTED = ["M2", "M3", "M4", "M5"]


def fail(message):
    print(f"FAIL def_eco: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ============================================================================
# Technology
# ============================================================================

def routing_widths(tech_lef):
    """Default width of each routing layer, in DEF units of 1000 a micron."""
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", read_text(tech_lef), re.S | re.M):
        if re.search(r"^\s*TYPE ROUTING", body, re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if not width:
                fail(f"layer {name} has no width in {tech_lef}")
            widths[name] = round(float(width.group(1)) * 1000)
    return widths


def via_layers(tech_lef, def_text):
    """Layers of each fixed via of the LEF and each via of the DEF."""
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", read_text(tech_lef), re.S | re.M):
        vias[name] = set(re.findall(r"^\s*LAYER (\S+)", body, re.M))
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers:
                vias[name] = set(layers.groups())
            else:
                vias[name] = set(re.findall(r"\+ RECT (\S+)", body))
            if not vias[name]:
                fail(f"via {name} of the DEF has no layers")
    return vias


def ndr_widths(def_text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", def_text, re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?)^\s*;", section.group(1), re.S | re.M):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


# ============================================================================
# Nets
# ============================================================================

def split_section(text, keyword):
    """Head, the entries of a section, and the rest of the file."""
    match = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}\n", text, re.S | re.M)
    if not match:
        fail(f"no {keyword} section")
    entries = re.findall(r"^\s*- .*?;\s*$\n?", match.group(2), re.S | re.M)
    if len(entries) != int(match.group(1)):
        fail(f"{keyword} declares {match.group(1)} entries and holds {len(entries)}")
    if "".join(entries) != match.group(2):
        fail(f"{keyword} holds text outside its entries")
    return text[:match.start()], entries, text[match.end():]


def entry_name(entry):
    return entry.split(None, 2)[1]


def tokens(entry):
    return re.findall(r"\(|\)|[^\s()]+", entry)


def parse_net(entry):
    """Pins, properties and wiring statements of one regular net."""
    words = tokens(entry)
    if words[0] != "-" or words[-1] != ";":
        fail(f"cannot read net entry {entry[:80]}")
    name = words[1]
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            fail(f"net {name}: cannot read its pin list")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    properties = {}
    statements = []
    while index < len(words) - 1:
        if words[index] != "+":
            fail(f"net {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key == "ROUTED":
            while True:
                statement = []
                while index < len(words) - 1 and words[index] not in ("NEW", "+"):
                    statement.append(words[index])
                    index += 1
                statements.append(statement)
                if index < len(words) - 1 and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            properties[key] = words[index]
            index += 1
        else:
            fail(f"net {name}: property +{key} is not handled")
    return name, pins, properties, statements


def read_statement(name, statement):
    """Layer, taper flag and items (points, vias, patches) of one statement."""
    layer = statement[0]
    index = 1
    taper = False
    if index < len(statement) and statement[index] == "TAPER":
        taper = True
        index += 1
    items = []
    last = None
    while index < len(statement):
        word = statement[index]
        if word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"net {name}: cannot read point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            last = (x, y)
            items.append(("point", x, y, extension))
            index = close + 1
        elif word == "RECT":
            if statement[index + 1] != "(" or statement[index + 6] != ")" or last is None:
                fail(f"net {name}: cannot read a patch")
            dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
            items.append(("rect", last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        elif re.match(r"^[A-Za-z]", word) and word not in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
            if last is None:
                fail(f"net {name}: via {word} without a point")
            items.append(("via", word))
            index += 1
        else:
            fail(f"net {name}: '{word}' in its wiring is not handled")
    return layer, taper, items


def wiring_layers(name, statements, vias):
    layers = set()
    for statement in statements:
        layer, _, items = read_statement(name, statement)
        layers.add(layer)
        for item in items:
            if item[0] == "via":
                if item[1] not in vias:
                    fail(f"net {name}: via {item[1]} is not defined")
                layers |= vias[item[1]]
    return layers


def special_entry(entry, widths, rules):
    """The same net as special wiring, each shape where the router put it."""
    name, pins, properties, statements = parse_net(entry)
    rule = rules.get(properties.get("NONDEFAULTRULE"), {})
    lines = ["    - " + name + "".join(f" ( {inst} {pin} )" for inst, pin in pins)]
    if "USE" in properties:
        lines.append(f"      + USE {properties['USE']}")
    wires = []
    patches = []
    for statement in statements:
        layer, taper, items = read_statement(name, statement)
        if layer not in widths:
            fail(f"net {name}: layer {layer} has no width")
        width = widths[layer] if taper else rule.get(layer, widths[layer])
        half = width // 2
        path = []
        via = None
        for item in items:
            if item[0] == "point":
                extension = half if item[3] is None else item[3]
                path.append(f"( {item[1]} {item[2]} {extension} )")
            elif item[0] == "via":
                if len(path) == 0 or item is not items[-1]:
                    fail(f"net {name}: a via inside a path is not handled")
                point = items[-2]
                via = f"{layer} {width} ( {point[1]} {point[2]} ) {item[1]}"
            else:
                patches.append(f"      + RECT {layer} ( {item[1]} {item[2]} ) ( {item[3]} {item[4]} )")
        if len(path) >= 2:
            wires.append(f"{layer} {width} " + " ".join(path))
        elif len(path) == 1 and via is None and not any(item[0] == "rect" for item in items):
            fail(f"net {name}: a single point with no via")
        if via is not None:
            if items[-2][0] != "point":
                fail(f"net {name}: a via after a patch is not handled")
            wires.append(via)
    for number, wire in enumerate(wires):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + wire)
    lines.extend(patches)
    return "\n".join(lines) + " ;\n"



# ============================================================================
# Abstract
# ============================================================================

def lef_rects(text):
    """Each RECT of a LEF body with the layer above it, in DEF units."""
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match and layer:
            yield layer, kdb.Box(*(round(float(value) * 1000) for value in match.groups()))


def abstract_obstructions(lef):
    """Obstruction region of each layer of the block's LEF, in DEF units."""
    text = read_text(lef)
    start = text.find("\n  OBS")
    if start < 0:
        fail(f"{lef} has no obstructions")
    regions = {}
    for layer, box in lef_rects(text[start:text.index("\n  END", start + 1)]):
        regions.setdefault(layer, kdb.Region()).insert(box)
    for region in regions.values():
        region.merge()
    return regions


def die_box(def_text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
    if not match:
        fail("the layout has no rectangular DIEAREA")
    return kdb.Box(*(int(value) for value in match.groups()))


def via_shapes(tech_lef, def_text):
    """Metal rectangles of each via about its origin, by layer."""
    shapes = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", read_text(tech_lef), re.S | re.M):
        rects = list(lef_rects(body))
        if rects:
            shapes[name] = rects
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                shapes.setdefault(name, []).append((layer, kdb.Box(int(x1), int(y1), int(x2), int(y2))))
    return shapes


def net_shapes(name, statements, widths, shapes):
    """Wires, patches and via metal of one routed regular net, by layer."""
    regions = {}
    for statement in statements:
        layer, _, items = read_statement(name, statement)
        half = widths[layer] // 2
        points = [item for item in items if item[0] == "point"]
        for first, second in zip(points, points[1:]):
            box = kdb.Box(min(first[1], second[1]) - half, min(first[2], second[2]) - half,
                          max(first[1], second[1]) + half, max(first[2], second[2]) + half)
            regions.setdefault(layer, kdb.Region()).insert(box)
        for item in items:
            if item[0] == "rect":
                regions.setdefault(layer, kdb.Region()).insert(kdb.Box(*item[1:]))
            elif item[0] == "via":
                if item[1] not in shapes:
                    fail(f"net {name}: via {item[1]} has no shapes")
                origin = points[-1]
                for via_layer, box in shapes[item[1]]:
                    regions.setdefault(via_layer, kdb.Region()).insert(box.moved(origin[1], origin[2]))
    return regions


def blockage_section(head, die, obstructions):
    """Routing blockages over all that the abstract leaves open on the routed layers."""
    rows = []
    for layer in ROUTED:
        open_area = kdb.Region(die) - obstructions.get(layer, kdb.Region())
        for polygon in open_area.each():
            for part in polygon.decompose_trapezoids():
                box = part.bbox()
                rows.append(f"    - LAYER {layer} RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} ) ;\n")
    match = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", head, re.S | re.M)
    if match:
        count = int(match.group(1)) + len(rows)
        return (head[:match.start()] + f"BLOCKAGES {count} ;\n" + match.group(2) + "".join(rows)
                + "END BLOCKAGES\n" + head[match.end():]), len(rows)
    anchor = head.index("\nCOMPONENTS ") + 1
    return (head[:anchor] + f"BLOCKAGES {len(rows)} ;\n" + "".join(rows) + "END BLOCKAGES\n\n"
            + head[anchor:]), len(rows)

# ============================================================================
# Hold: every unchanged net as special wiring
# ============================================================================

def hold(options):
    text = read_text(options.layout)
    start = read_text(options.start)
    changed = set(read_text(options.changed).split())
    widths = routing_widths(options.tech_lef)
    vias = via_layers(options.tech_lef, start)
    rules = ndr_widths(text)

    # The start's wiring of every changed net must lie on changeable masks
    _, start_nets, _ = split_section(start, "NETS")
    for entry in start_nets:
        if entry_name(entry) in changed:
            name, _, _, statements = parse_net(entry)
            outside = wiring_layers(name, statements, vias) - CHANGEABLE
            if outside:
                fail(f"changed net {name} has wiring on {', '.join(sorted(outside))} in the start")

    head, nets, tail = split_section(text, "NETS")
    kept = [entry for entry in nets if entry_name(entry) in changed]
    held = [special_entry(entry, widths, rules) for entry in nets if entry_name(entry) not in changed]
    missing = changed - {entry_name(entry) for entry in kept}
    if missing:
        fail(f"changed nets missing from {options.layout}: {', '.join(sorted(missing))}")
    for entry in kept:
        if "+ ROUTED" in entry:
            fail(f"changed net {entry_name(entry)} is still routed")

    before, specials, after = split_section(head, "SPECIALNETS")
    head = (before + f"SPECIALNETS {len(specials) + len(held)} ;\n" + "".join(specials) + "".join(held)
            + "END SPECIALNETS\n" + after)

    # The changed nets stay inside what the abstract of 1.1 already blocks
    head, blocked = blockage_section(head, die_box(text), abstract_obstructions(options.abstract))
    with open(options.output, "w") as handle:
        handle.write(head + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail)
    print(f"def_eco: {len(held)} nets held as special wiring, {len(kept)} left to route, "
          f"{blocked} blockages where the abstract is open")


# ============================================================================
# Splice: the routed changed nets into the connected layout
# ============================================================================

def group_sets(text):
    """The text with each group's members as a sorted set."""
    match = re.search(r"^GROUPS \d+ ;\n(.*?)^END GROUPS\n", text, re.S | re.M)
    if not match:
        return text
    groups = []
    for entry in re.findall(r"^\s*- (.*?);\s*$", match.group(1), re.S | re.M):
        words = entry.split()
        head, members, rest = words[0], [], []
        for number, word in enumerate(words[1:], 1):
            if word.startswith("+"):
                rest = words[number:]
                break
            members.append(word)
        groups.append((head, tuple(sorted(members)), tuple(rest)))
    return text[:match.start()], sorted(groups), text[match.end():]


def splice(options):
    base = read_text(options.layout)
    routed = read_text(options.routed)
    start = read_text(options.start)
    changed = set(read_text(options.changed).split())
    vias = via_layers(options.tech_lef, start)
    for name, layers in via_layers(options.tech_lef, routed).items():
        vias.setdefault(name, layers)

    _, routed_nets, _ = split_section(routed, "NETS")
    routed_by_name = {entry_name(entry): entry for entry in routed_nets}
    head, nets, tail = split_section(base, "NETS")

    widths = routing_widths(options.tech_lef)
    shapes = via_shapes(options.tech_lef, start)
    for name, parts in via_shapes(options.tech_lef, routed).items():
        shapes.setdefault(name, parts)
    obstructions = abstract_obstructions(options.abstract)

    spliced = []
    layer_use = set()
    outside = {}
    for entry in nets:
        name = entry_name(entry)
        if name not in changed:
            spliced.append(entry)
            continue
        if name not in routed_by_name:
            fail(f"changed net {name} is missing from {options.routed}")
        new_entry = routed_by_name[name]
        old_pins = sorted(parse_net(entry)[1])
        _, new_pins, _, statements = parse_net(new_entry)
        if sorted(new_pins) != old_pins:
            fail(f"changed net {name} has other pins after routing")
        if len(new_pins) > 1 and not statements:
            fail(f"changed net {name} was left unrouted")
        layers = wiring_layers(name, statements, vias)
        if layers - CHANGEABLE:
            fail(f"changed net {name} was routed on {', '.join(sorted(layers - CHANGEABLE))}")
        layer_use |= layers
        for layer, region in net_shapes(name, statements, widths, shapes).items():
            if layer in ROUTED:
                uncovered = region - obstructions.get(layer, kdb.Region())
                if not uncovered.is_empty():
                    outside[(name, layer)] = uncovered.area() / 1e6
        spliced.append(new_entry)

    # The abstract of 1.1 must still cover every new shape on the routed layers
    for (name, layer), area in sorted(outside.items()):
        print(f"def_eco: net {name} has {area:.4f} um2 on {layer} outside the abstract's obstructions")
    if outside:
        fail(f"{len({name for name, _ in outside})} changed nets leave the obstructions of {options.abstract}")

    # Apart from the changed nets, the result must be the start itself. A
    # database read from a DEF lists a region's members in an order of its
    # own, so groups are compared as sets and the start's text is kept.
    start_head, start_nets, start_tail = split_section(start, "NETS")
    if start_head != head or group_sets(start_tail) != group_sets(tail):
        fail("the layout differs from the start outside its nets")
    tail = start_tail
    start_by_name = {entry_name(entry): entry for entry in start_nets}
    for entry in spliced:
        name = entry_name(entry)
        if name not in changed and start_by_name.get(name) != entry:
            fail(f"unchanged net {name} differs from the start")
    removed = set(read_text(options.removed).split()) if options.removed else set()
    gone = set(start_by_name) - {entry_name(entry) for entry in spliced}
    if gone != removed:
        missing = sorted(gone - removed) or [f"{name} (listed as removed)" for name in sorted(removed - gone)]
        fail(f"nets of the start missing: {', '.join(missing)}")

    with open(options.output, "w") as handle:
        handle.write(head + f"NETS {len(spliced)} ;\n" + "".join(spliced) + "END NETS\n" + tail)
    print(f"def_eco: {len(changed)} changed nets spliced, wiring on {', '.join(sorted(layer_use))}")


# ============================================================================
# Picture: the changed nets alone, for a view of the change
# ============================================================================

def changed_only(options):
    text = read_text(options.layout)
    changed = set(read_text(options.changed).split())
    head, nets, tail = split_section(text, "NETS")
    kept = [entry for entry in nets if entry_name(entry) in changed]
    before, specials, after = split_section(head, "SPECIALNETS")
    head = before + "SPECIALNETS 0 ;\nEND SPECIALNETS\n" + after
    with open(options.output, "w") as handle:
        handle.write(head + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail)
    print(f"def_eco: {len(kept)} changed nets kept for the picture")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("hold", "splice"):
        sub = commands.add_parser(command)
        sub.add_argument("layout", help="connected layout, changed nets unrouted")
        sub.add_argument("--start", required=True, help="routed layout that the change starts from")
        sub.add_argument("--changed", required=True, help="list of the changed nets")
        sub.add_argument("--tech-lef", required=True)
        sub.add_argument("--abstract", required=True, help="the block's LEF abstract before the change")
        sub.add_argument("-o", "--output", required=True)
        if command == "splice":
            sub.add_argument("--routed", required=True, help="scratch layout with the changed nets routed")
            sub.add_argument("--removed", help="nets of the start that the change takes out")
    sub = commands.add_parser("picture")
    sub.add_argument("layout", help="layout of the ECO")
    sub.add_argument("--changed", required=True, help="list of the changed nets")
    sub.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    {"hold": hold, "splice": splice, "picture": changed_only}[options.command](options)


if __name__ == "__main__":
    main()
