#!/usr/bin/env python3
# ============================================================================
# eco_copy.py    Patched copy of the design for a release
# ============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests/cases"]


def main():
    parser = argparse.ArgumentParser(description="patched copy of rtl/, tb/ and tests/cases/")
    parser.add_argument("--out", required=True, help="copy folder, relative to the project's root")
    parser.add_argument("--add", action="append", default=[], metavar="SOURCE=TARGET",
                        help="file or folder copied into the copy after the patches")
    parser.add_argument("--source", action="append", default=[], metavar="PATH",
                        help="source file that the patches add, listed after the memory wrappers")
    parser.add_argument("--bench-runs", default="", metavar="PLUSARGS;...",
                        help="bench runs of the copy's design description in place of the project's, "
                             "separated by semicolons")
    parser.add_argument("--macros", help="comma-separated macro list of the copy's design description")
    parser.add_argument("--flow-sdc", help="the flow's constraints in the copy's design description, when its own")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    out = pathlib.Path(args.out)
    if out.is_absolute():
        sys.exit("eco_copy: --out must be relative to the project's root")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(root / folder, out / folder)

    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch", "-d", str(out),
             "-i", str(root / patch)],
            capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"eco_copy: {patch} does not apply cleanly")

    for item in args.add:
        source, _, target = item.partition("=")
        if not target or pathlib.Path(target).is_absolute() or ".." in pathlib.Path(target).parts:
            sys.exit(f"eco_copy: --add {item} needs SOURCE=TARGET inside the copy")
        if (out / target).exists():
            sys.exit(f"eco_copy: --add {item} would replace {target} of the copy")
        if (root / source).is_dir():
            shutil.copytree(root / source, out / target)
        elif (root / source).is_file():
            (out / target).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(root / source, out / target)
        else:
            sys.exit(f"eco_copy: --add {item}: {source} is missing")

    # Spec, model and flow stay those of the project
    design = json.loads((root / "design.json").read_text())

    def moved(path):
        for folder in COPIED:
            if path == folder or path.startswith(folder + "/"):
                return f"{out.as_posix()}/{path}"
        return path

    design["files"] = [moved(p) for p in design["files"]]
    for path in args.source:
        wrappers = [n for n, p in enumerate(design["files"]) if "/psu_sram_" in p]
        design["files"].insert(wrappers[-1] + 1 if wrappers else 0, moved(path))
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    design["bench"]["data"] = [moved(p) for p in design["bench"]["data"]]
    if args.macros:
        design["macros"] = args.macros.split(",")
    if args.flow_sdc:
        design["flow"]["sdc"] = [args.flow_sdc]
    if args.bench_runs:
        design["bench"]["plusargs"] = [run.strip() for run in args.bench_runs.split(";") if run.strip()]
    for path in design["files"] + design["bench"]["files"] + design["bench"]["data"]:
        if not (root / path).exists():
            sys.exit(f"eco_copy: {path} is missing from the copy")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    added = "".join(f", {item.partition('=')[0]}" for item in args.add)
    print(f"eco_copy: {out} made with {', '.join(args.patches)}{added}")


if __name__ == "__main__":
    main()
