#!/usr/bin/env python3
"""SLVT share of each level"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import netlist as reader  # noqa: E402

NAME = "vt_share"
LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(module, modules):
    """Count a level's own cells by flavor; macros and hardened blocks are left out"""
    flavors = {"R": 0, "L": 0, "SL": 0}
    for inst in module.instances.values():
        if inst.master in modules or PHYSICAL.match(inst.master):
            continue
        match = FLAVOR.search(inst.master)
        if match:
            flavors[match.group(1)] += 1
        elif "_ASAP7_" in inst.master:
            raise common.CheckFailure(f"cell {inst.name} ({inst.master}) has no known flavor")
    return flavors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's netlist instead of the stage's")
    common.stepping_argument(parser)
    args = parser.parse_args()

    def body():
        work = os.path.join(args.build, "checks")
        os.makedirs(work, exist_ok=True)
        given = dict(item.split("=", 1) for item in args.netlist)
        failures = []
        totals = {}
        for level in common.LEVELS:
            path = given.get(level) or common.stage_netlist(args.build, level, args.stage, work)
            print(f"vt: reading {path}", flush=True)
            modules = reader.read_file(common.need(path, "netlist"))
            if level not in modules:
                raise common.CheckFailure(f"no module {level} in {path}")
            flavors = count(modules[level], modules)
            cells = sum(flavors.values())
            if cells == 0:
                raise common.CheckFailure(f"{path} has no cells")
            share = 100.0 * flavors["SL"] / cells
            totals[level] = (flavors, cells)
            print(f"vt: {level}: {cells} cells, RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']} "
                  f"({share:.1f}%, limit {LIMIT_PCT:.0f}%)", flush=True)
            if share > LIMIT_PCT:
                failures.append(f"{level} has {share:.1f}% SLVT cells")

        # Report the whole design, eight replicas and the top
        replica, replica_cells = totals["lpm_replica"]
        top, top_cells = totals["elgafar_lpm"]
        cells = 8 * replica_cells + top_cells
        slvt = 8 * replica["SL"] + top["SL"]
        print(f"vt: whole design: {cells} cells, SLVT {slvt} ({100.0 * slvt / cells:.1f}%)", flush=True)
        return "; ".join(failures) or None

    common.guarded(NAME, body, args.stepping)


if __name__ == "__main__":
    main()
