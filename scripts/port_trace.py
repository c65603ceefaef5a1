#!/usr/bin/env python3
# ============================================================================
# port_trace.py    Compares two port traces cycle by cycle
# ============================================================================

"""Fails at the first cycle in which two port traces differ.

A trace is the lines of a bench log that start with TRACE: a header naming
the ports, one line for each clk cycle with the cycle and the port values in
hex, and an end line that the bench writes when the run finishes. A missing or unreadable line, a gap in the cycles or
a missing end line fails as a difference does.
"""

import argparse
import re
import sys

VALUE  = re.compile(r"^[0-9a-fA-FxXzZ]+$")
PREFIX = "TRACE "


class TraceError(Exception):
    pass


def read_trace(path):
    """Yields the ports, then (cycle, values), from the TRACE lines of a bench log."""
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError(f"{path} cannot be read ({error.strerror})")

    with handle:
        lines = [(number, line[len(PREFIX):]) for number, line in enumerate(handle, 1) if line.startswith(PREFIX)]
    if not lines:
        raise TraceError(f"{path}: no {PREFIX.strip()} lines")

    number, line = lines[0]
    header = line.split()
    if len(header) < 3 or header[:2] != ["#", "cycle"]:
        raise TraceError(f"{path}:{number}: no header line '# cycle <ports>'")
    ports = header[2:]
    yield ports

    expected = None
    ended = None
    for number, line in lines[1:]:
        fields = line.split()
        if ended is not None:
            raise TraceError(f"{path}:{number}: line after the end line")
        if fields[:2] == ["#", "end"]:
            if len(fields) != 3 or not fields[2].isdigit():
                raise TraceError(f"{path}:{number}: unreadable end line '{line.strip()}'")
            ended = int(fields[2])
            if expected is not None and ended != expected - 1:
                raise TraceError(f"{path}:{number}: end line names cycle {ended}, "
                                 f"last line is cycle {expected - 1}")
            continue
        if (len(fields) != len(ports) + 1 or not fields[0].isdigit()
                or not all(VALUE.match(value) for value in fields[1:])):
            raise TraceError(f"{path}:{number}: unreadable line '{line.strip()}'")
        cycle = int(fields[0])
        if expected is not None and cycle != expected:
            raise TraceError(f"{path}:{number}: cycle {cycle} follows cycle {expected - 1}")
        expected = cycle + 1
        yield cycle, [value.lower() for value in fields[1:]]

    if ended is None:
        raise TraceError(f"{path}: no end line, so the run was cut short")


def compare(first_path, second_path):
    first = read_trace(first_path)
    second = read_trace(second_path)
    ports = next(first)
    if next(second) != ports:
        return "FAIL  the traces name different ports"

    cycles = 0
    while True:
        a = next(first, None)
        b = next(second, None)
        if a is None and b is None:
            break
        if a is None or b is None:
            longer, line = (second_path, b) if a is None else (first_path, a)
            return f"FAIL  cycle {line[0]}: only {longer} goes on"
        if a[0] != b[0]:
            return f"FAIL  cycle {a[0]} in {first_path} meets cycle {b[0]} in {second_path}"
        for port, left, right in zip(ports, a[1], b[1]):
            if left != right:
                return (f"FAIL  cycle {a[0]}: {port} differs, {left} in {first_path}, "
                        f"{right} in {second_path}")
        cycles += 1

    if cycles == 0:
        return "FAIL  the traces hold no cycle"
    print(f"pass  {cycles} cycles of {len(ports)} ports equal in {first_path} and {second_path}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="trace of the reference run")
    parser.add_argument("second", help="trace of the run compared with it")
    args = parser.parse_args()
    try:
        failure = compare(args.first, args.second)
    except TraceError as error:
        failure = f"FAIL  {error}"
    if failure:
        print(failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
