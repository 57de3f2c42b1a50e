#!/usr/bin/env python3
"""Placement estimate of a level's parasitics"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import flat_timing  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=common.LEVELS, required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", required=True, help="folder for the SPEF and its log")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    try:
        spef = flat_timing.estimate(os.path.abspath(args.build), args.level, args.stage, os.path.abspath(args.work),
                                    args.timeout)
    except common.CheckFailure as error:
        print(f"estimate: {error}")
        sys.exit(1)
    print(f"estimate: {spef}")


if __name__ == "__main__":
    main()
