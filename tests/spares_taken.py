#!/usr/bin/env python3
"""Spare cells taken by a later stepping"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import b0_gates  # noqa: E402
import checks_common as common  # noqa: E402

# A failure here leaves the spare check without its input, so it is reported under that check's name
NAME = "spare_cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0-build", required=True, help="A0 build folder")
    parser.add_argument("--build", required=True, help="build folder of the later stepping")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--level", choices=common.LEVELS, action="append", help="default: both")
    parser.add_argument("--spare", default="spare_*", help="instance name pattern of the spare cells")
    parser.add_argument("--out", required=True, help="folder for one list a level, LEVEL_taken.txt")
    common.stepping_argument(parser)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        for level in args.level or common.LEVELS:
            # Compare the stage's netlists of both steppings
            before = b0_gates.instances(common.stage_netlist(args.a0_build, level, args.stage, args.out))
            after = b0_gates.instances(common.stage_netlist(args.build, level, args.stage, args.out))
            if set(before) != set(after):
                raise common.CheckFailure(f"{args.stepping} {level} has other instances than A0, so its spares "
                                          f"can't be told apart")
            taken = sorted(name for name in before if fnmatch.fnmatchcase(name, args.spare)
                           and before[name] != after[name])

            # Write the list that the spare check reads
            path = os.path.join(args.out, f"{level}_taken.txt")
            with open(path, "w") as handle:
                handle.write("".join(f"{name}\n" for name in taken))
            print(f"spares: {args.stepping} {level}: {len(taken)} spare cells have other connections than in A0, "
                  f"listed in {path}", flush=True)
    except common.CheckFailure as error:
        common.finish(NAME, str(error), args.stepping)
    except Exception as error:
        common.finish(NAME, f"{type(error).__name__}: {error}", args.stepping)


if __name__ == "__main__":
    main()
