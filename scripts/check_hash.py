#!/usr/bin/env python3
# ============================================================================
# check_hash.py    Built file against the sha256 of a run record
# ============================================================================

import argparse
import hashlib
import os
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file", help="built file, such as a final DEF")
    parser.add_argument("record", help="run record that gives its hash")
    parser.add_argument("label", help="the record's name for it, such as 'final DEF'")
    parser.add_argument("--stamp", help="file that keeps the hash once it matches, rewritten only when it changes")
    options = parser.parse_args()

    # Record
    if not os.path.exists(options.record):
        fail(f"{options.record} is missing")
    with open(options.record) as handle:
        expected = set(re.findall(rf"^.*{re.escape(options.label)} sha256: *([0-9a-f]{{64}})\b",
                                  handle.read(), re.M))
    if not expected:
        fail(f"{options.record} gives no {options.label} sha256")
    if len(expected) > 1:
        fail(f"{options.record} gives {len(expected)} different {options.label} sha256 values")
    expected = expected.pop()

    # Built file
    if not os.path.exists(options.file):
        fail(f"{options.file} is missing")
    digest = hashlib.sha256()
    with open(options.file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    actual = digest.hexdigest()
    if actual != expected:
        fail(f"{options.file} has sha256 {actual}, not {expected} ({options.record})")

    if options.stamp:
        text = actual + "\n"
        kept = None
        if os.path.exists(options.stamp):
            with open(options.stamp) as handle:
                kept = handle.read()
        if kept != text:
            with open(options.stamp, "w") as handle:
                handle.write(text)
    print(f"pass  {options.file} equals the {options.label} of {options.record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
