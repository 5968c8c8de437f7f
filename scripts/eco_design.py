#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a level on patched sources
# ============================================================================
"""Writes a copy of a design description whose RTL, model and bench files
point at the patched copy of the sources wherever that copy holds them, with
the bench runs that the patches add."""

import argparse
import json
import os
import sys


def patched(path, source_dir):
    candidate = os.path.join(source_dir, path)
    return candidate if os.path.isfile(candidate) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source_dir")
    parser.add_argument("output")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="a bench run that the patched bench adds to the list")
    parser.add_argument("--add", action="append", default=[],
                        help="an RTL file that the patches add, listed after the last file of its folder")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    files = list(design["files"])
    for path in args.add:
        if path in files:
            continue
        folder = os.path.dirname(path)
        places = [index for index, listed in enumerate(files) if os.path.dirname(listed) == folder]
        if not places:
            sys.exit(f"{path}: no file of its folder in {args.design}")
        files.insert(places[-1] + 1, path)
    design["files"] = [patched(path, args.source_dir) for path in files]
    missing = [path for path in args.add if not os.path.isfile(os.path.join(args.source_dir, path))]
    if missing:
        sys.exit(f"added files not in {args.source_dir}: {' '.join(missing)}")
    design["model"] = patched(design["model"], args.source_dir)
    bench = design["bench"]
    bench["files"] = [patched(path, args.source_dir) for path in bench["files"]]
    bench["plusargs"] = bench["plusargs"] + [plusarg for plusarg in args.plusarg if plusarg not in bench["plusargs"]]
    moved = sum(path.startswith(args.source_dir) for path in design["files"] + bench["files"])
    if moved == 0:
        sys.exit(f"no file of {args.design} found in {args.source_dir}")

    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
