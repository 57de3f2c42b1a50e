#!/usr/bin/env python3
"""B0 design descriptions"""

import argparse
import json
import os
import sys


def moved(path, copy):
    """Point a path under rtl/ or tb/ at the B0 copy"""
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(copy, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--description", required=True, help="A0 design description")
    parser.add_argument("--runs", required=True, help="bench runs, one plusargs entry each, commas between plusargs")
    parser.add_argument("--require", required=True, help="tests that some run must hold, commas between them")
    parser.add_argument("--add", default="", help="RTL files that the patches add, spaces between them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.description) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.copy) for path in design["files"] + args.add.split()]
    design["bench"]["files"] = [moved(path, args.copy) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = ["+" + run.replace(",", " +") for run in args.runs.split()]
    if len(design["bench"]["plusargs"]) > 12:
        sys.exit(f"b0: {len(design['bench']['plusargs'])} bench runs, sign-off takes twelve at most")
    tests = {test for run in args.runs.split() for test in run.split(",")[0].removeprefix("test=").split(":")}
    for test in args.require.split(","):
        if test not in tests:
            sys.exit(f"b0: no bench run holds the test {test}")
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(path):
            sys.exit(f"b0: {path} is missing from the B0 copy")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"b0: wrote {args.out}, {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
