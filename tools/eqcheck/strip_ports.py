#!/usr/bin/env python3
# ============================================================================
# strip_ports.py    Output ports taken off a netlist copy
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# Module header
header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"strip_ports: no module {arguments.top} in {arguments.netlist}")

names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in arguments.port if port not in names]
if missing:
    sys.exit(f"strip_ports: {', '.join(missing)} not among the ports of {arguments.top}")

kept = ", ".join(name for name in names if name not in arguments.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declarations become plain wires, so the drivers stay connected
body = text[header.start():]
for port in arguments.port:
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"strip_ports: {port} has no output declaration in {arguments.top}")
text = text[:header.start()] + body

open(arguments.output, "w").write(text)
