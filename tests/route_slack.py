#!/usr/bin/env python3
"""Endpoint slack of the layout tool against sign-off's"""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402

NAME = "route_slack"
CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))
REPORT_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$")
CLOSE_PS = 5.0
WIDE_COUNT = 200


def read_report(path):
    """Read the worst slack of each endpoint, in ps, from an endpoint report of the layout tool"""
    common.need(path, "endpoint report")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT_LINE.match(line)
            if match:
                endpoint, slack = match.group(1), float(match.group(4))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise common.CheckFailure(f"no endpoint slack in {path}")
    print(f"{NAME}: {len(slacks)} endpoints in {path}", flush=True)
    return slacks


def read_signoff(folder, check, delay, corner):
    """Read the worst slack of each endpoint, in ps, from sign-off's functional timing at one corner"""
    path = common.need(os.path.join(folder, "timing", "func", corner, "sta.tsv"), f"sign-off {check} table")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] != delay:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise common.CheckFailure(f"unreadable slack in {path}: {line.strip()}")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise common.CheckFailure(f"no {check} slack in {path}")
    print(f"{NAME}: {len(slacks)} {check} endpoints in {path}", flush=True)
    return slacks


def spread(differences):
    """Describe differences by their median and the share within CLOSE_PS"""
    close = sum(abs(value) <= CLOSE_PS for value in differences)
    return (f"median {statistics.median(differences):+.1f} ps, {100.0 * close / len(differences):.0f}% within "
            f"{CLOSE_PS:.0f} ps, from {min(differences):+.1f} to {max(differences):+.1f} ps")


def compare(level, check, corner, layout, signoff, control, count):
    """Print the endpoints that sign-off finds worst, with both timers' slack"""
    missing = [endpoint for endpoint in signoff if endpoint not in layout]
    if len(missing) > len(signoff) // 100:
        raise common.CheckFailure(f"{len(missing)} of sign-off's {len(signoff)} {check} endpoints are missing from "
                                  f"the layout tool's report, first {missing[0]}")
    worst = sorted(signoff, key=signoff.get)[:count]
    for endpoint in worst:
        if endpoint not in layout or control is not None and endpoint not in control:
            raise common.CheckFailure(f"{endpoint} has no {check} slack in the layout tool's reports")

    print(f"\n{level}, {check} at {corner}, the {count} worst endpoints by sign-off (ps)")
    header = f"{'endpoint':64} {'layout tool':>11} {'sign-off':>9} {'difference':>10}"
    if control is not None:
        header += f" {'on sign-off SPEF':>16}"
    print(header)
    for endpoint in worst:
        difference = layout[endpoint] - signoff[endpoint]
        row = f"{endpoint:64} {layout[endpoint]:11.1f} {signoff[endpoint]:9.1f} {difference:+10.1f}"
        if control is not None:
            row += f" {control[endpoint] - signoff[endpoint]:+16.1f}"
        print(row)

    listed = [layout[endpoint] - signoff[endpoint] for endpoint in worst]
    common_ends = [endpoint for endpoint in signoff if endpoint in layout]
    wide = [layout[endpoint] - signoff[endpoint] for endpoint in sorted(common_ends, key=signoff.get)[:WIDE_COUNT]]
    every = [layout[endpoint] - signoff[endpoint] for endpoint in common_ends]
    own_worst = sorted(layout, key=layout.get)[:count]
    print(f"{level} {check}: worst slack {min(layout.values()):.1f} ps in the layout tool, "
          f"{min(signoff.values()):.1f} ps in sign-off; {len(set(own_worst) & set(worst))} of the layout tool's "
          f"{count} worst are among sign-off's")
    print(f"{level} {check}: difference over the {count} listed: {spread(listed)}")
    print(f"{level} {check}: difference over sign-off's {len(wide)} worst: {spread(wide)}")
    print(f"{level} {check}: difference over all {len(every)} endpoints: {spread(every)}")
    if control is not None:
        timer = [control[endpoint] - signoff[endpoint] for endpoint in sorted(common_ends, key=signoff.get)[:WIDE_COUNT]
                 if endpoint in control]
        print(f"{level} {check}: on sign-off's SPEF, difference over sign-off's {len(timer)} worst: {spread(timer)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=common.LEVELS, required=True)
    parser.add_argument("--layout", required=True, metavar="PREFIX",
                        help="the layout tool's endpoint reports, PREFIX_setup.txt and PREFIX_hold.txt")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--control", metavar="PREFIX",
                        help="the layout tool's endpoint reports on sign-off's own SPEF of the same layout")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    def body():
        for check, delay, corner in CHECKS:
            layout = read_report(f"{args.layout}_{check}.txt")
            control = read_report(f"{args.control}_{check}.txt") if args.control else None
            signoff = read_signoff(args.signoff, check, delay, corner)
            compare(args.level, check, corner, layout, signoff, control, args.count)
        return None

    common.guarded(NAME, body)


if __name__ == "__main__":
    main()
