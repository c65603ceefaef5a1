#!/usr/bin/env python3
# ============================================================================
# check_readme.py    What each release ran and did not run, in the README
# ============================================================================

import argparse
import re
import sys

SECTION = "Checks Run"

# Checks that the sign-off and the project's own checks do not run, which
# each release's paragraph must name
NOT_RUN = [
    ("the flow's own LVS target", r"flow's own LVS\s+target"),
    ("device-level LVS", r"device-level\s+LVS"),
    ("antenna rules", r"antenna"),
    ("crosstalk", r"crosstalk"),
    ("electromigration", r"electromigration"),
    ("dynamic IR drop", r"dynamic\s+IR\s+drop"),
    ("the chip's flat timing", r"flat\s+timing"),
]


def section_text(text, title):
    match = re.search(rf"^\d+ {re.escape(title)}\n=+\n(.*?)(?=^\d+ [^\n]+\n=+\n|\Z)", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL the README has no section '{title}'")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="check that the README says what each release ran and did not run")
    parser.add_argument("readme")
    parser.add_argument("--releases", required=True, help="current releases, comma separated")
    options = parser.parse_args()

    with open(options.readme) as handle:
        paragraphs = [" ".join(p.split()) for p in section_text(handle.read(), SECTION).split("\n\n")]
    failures = 0
    for release in options.releases.split(","):
        # A paragraph is a release's when it opens with the release's name
        own = [p for p in paragraphs
               if p.startswith("Release") and re.search(rf"(?<![\d.]){re.escape(release)}(?![\d])", p[:60])]
        if not own:
            print(f"FAIL release {release} has no paragraph in '{SECTION}'")
            failures += 1
            continue
        text = " ".join(own)
        if not re.search(r"\bran\b|\brun\b|signed off", text):
            print(f"FAIL release {release}: the paragraph does not say what was run")
            failures += 1
        missing = [name for name, pattern in NOT_RUN if not re.search(pattern, text, re.I)]
        if missing:
            print(f"FAIL release {release}: not-run items missing: {', '.join(missing)}")
            failures += 1
        else:
            print(f"pass  release {release}: what was run and the {len(NOT_RUN)} items that were not")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
