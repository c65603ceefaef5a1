#!/usr/bin/env python3
# ============================================================================
# check_pending.py    Bench open list holds tool rows only
# ============================================================================

"""Fails on any row of the bench's open list whose reason is not a tool's.

The bench is frozen, so a function check that fails is taken back, never
listed. A missing list counts as empty.
"""

import argparse
import pathlib
import sys


def rows(path):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text and not text.startswith("#"):
            yield number, text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pending", nargs="?", default="tb/pending", type=pathlib.Path)
    args = parser.parse_args()

    if not args.pending.exists():
        print(f"pass  {args.pending}: no list, so no row")
        return 0

    failures = 0
    count = 0
    for number, text in rows(args.pending):
        count += 1
        parts = text.split(None, 1)
        reason = parts[1].strip() if len(parts) > 1 else ""
        if not reason.startswith("tool:"):
            print(f"FAIL  {args.pending}:{number}: '{text}' is not a 'tool:' row")
            failures += 1

    if failures:
        print(f"FAIL  {args.pending}: {failures} of {count} rows are not 'tool:' rows")
        return 1
    print(f"pass  {args.pending}: {count} rows, all 'tool:' rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
