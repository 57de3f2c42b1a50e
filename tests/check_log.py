#!/usr/bin/env python3
"""Verdict of a simulation log"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--stepping", help="stepping that the simulation checked, named in the verdict")
    args = parser.parse_args()

    def say(line):
        head, colon, rest = line.partition(":")
        print(f"{head} on {args.stepping}{colon}{rest}" if args.stepping else line)

    # Take the check's own line; anything else, a crash or a time-out included, fails
    verdicts = []
    if os.path.isfile(args.log):
        with open(args.log) as handle:
            verdicts = [line.strip() for line in handle if re.match(rf"^CHECK {args.name} (PASS|FAIL)", line.strip())]
    if not verdicts:
        reason = "no log" if not os.path.isfile(args.log) else "the simulation ended without a verdict"
        say(f"CHECK {args.name} FAIL: {reason} (exit {args.status}, log {args.log})")
        sys.exit(1)
    if verdicts[-1] != f"CHECK {args.name} PASS":
        say(verdicts[-1])
        sys.exit(1)
    if args.status != 0:
        say(f"CHECK {args.name} FAIL: the simulation exited with {args.status} (log {args.log})")
        sys.exit(1)
    say(verdicts[-1])


if __name__ == "__main__":
    main()
