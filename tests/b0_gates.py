#!/usr/bin/env python3
"""Spare cells taken by a metal-only change"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import netlist  # noqa: E402

NAME = "b0_gates"


def instances(path):
    """Map each instance of a flat netlist to its master and its pin connections"""
    with open(common.need(path, "netlist")) as handle:
        try:
            modules = netlist.read(handle.read())
        except netlist.NetlistError as error:
            raise common.CheckFailure(f"{path}: {error}")
    if len(modules) != 1:
        raise common.CheckFailure(f"{path} holds {len(modules)} modules, not one flat level")
    module = next(iter(modules.values()))
    found = {}
    for inst in module.instances.values():
        pins = {pin: module.net(bit) if bit is not None else None for pin, bit in inst.pins.items()}
        found[inst.name.lstrip("\\")] = (inst.master, pins)
    return found


def compare(level, before_path, after_path, spare_pattern, limit):
    """Count the spare instances whose connections differ; a change to the cell list ends the count"""
    print(f"b0_gates: {level}: reading {before_path} and {after_path}", flush=True)
    before = instances(before_path)
    after = instances(after_path)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    if added or removed:
        return f"{level} has {len(added)} instances added and {len(removed)} removed " \
            f"(first {(added + removed)[0]}), so it is no metal-only change"
    resized = sorted(name for name in before if before[name][0] != after[name][0])
    if resized:
        return f"{level} has {len(resized)} instances of another cell (first {resized[0]})"

    changed = sorted(name for name in before if before[name][1] != after[name][1])
    spares = [name for name in changed if fnmatch.fnmatchcase(name, spare_pattern)]
    others = [name for name in changed if name not in spares]
    print(f"b0_gates: {level}: {len(before)} instances, {len(changed)} with other connections", flush=True)
    masters = {}
    for name in spares:
        masters[after[name][0]] = masters.get(after[name][0], 0) + 1
    for master, count in sorted(masters.items()):
        print(f"b0_gates: {level}:   {count:3d} x {master}", flush=True)
    for name in others:
        pins = sorted(pin for pin in set(before[name][1]) | set(after[name][1])
                      if before[name][1].get(pin) != after[name][1].get(pin))
        print(f"b0_gates: {level}:   rewired {name} ({after[name][0]}) on {', '.join(pins)}", flush=True)
    print(f"b0_gates: {level}: {len(spares)} spare cells taken (limit {limit})", flush=True)
    if not spares:
        return f"{level} takes no spare cell, so the two netlists hold no change"
    if len(spares) > limit:
        return f"{level} takes {len(spares)} spare cells, above {limit}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", metavar=("LEVEL", "A0_NETLIST", "B0_NETLIST"),
                        required=True)
    parser.add_argument("--spare", default="spare_*", help="instance name pattern of the spare cells")
    parser.add_argument("--max", type=int, default=30)
    args = parser.parse_args()

    def body():
        misses = []
        for level, before, after in args.pair:
            reason = compare(level, before, after, args.spare, args.max)
            if reason:
                misses.append(reason)
        return "; ".join(misses) if misses else None

    common.guarded(NAME, body)


if __name__ == "__main__":
    main()
