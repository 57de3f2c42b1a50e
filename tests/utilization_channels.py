#!/usr/bin/env python3
"""Replica utilization and channels between replicas"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import layout  # noqa: E402

NAME = "utilization_channels"
TARGET_PCT = 54.0
# The replica outline comes in whole microns, and one micron more on each side moves the figure by
# about 0.7 points, so 2 points is three steps of the outline either way.
TOLERANCE_PCT = 2.0
CHANNEL_LIMIT = 12.0


def utilization(definition, lefs):
    """Give cells, taps and macros over the core, fill and decap left out"""
    masters, sites = layout.read_lefs(lefs)
    design = layout.read_def(definition, nets=False)
    left, bottom, right, top = design.core(sites)
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in design.components.values():
        if component.master not in masters:
            raise common.CheckFailure(f"{component.name} ({component.master}) has no LEF")
        master = masters[component.master]
        if master.is_block:
            used["macros"] += master.area
        elif "WELLTAP" in master.kind or master.name.startswith("TAPCELL"):
            used["taps"] += master.area
        elif not master.is_physical:
            used["cells"] += master.area
    core = (right - left) * (top - bottom)
    return 100.0 * sum(used.values()) / core, used, core


def channels(definition, lefs):
    """Give the gap between each replica and its east neighbour in the same row"""
    masters, _ = layout.read_lefs(lefs)
    design = layout.read_def(definition, nets=False)
    replicas = [component for component in design.components.values() if component.master == "lpm_replica"]
    if len(replicas) != 8:
        raise common.CheckFailure(f"the top has {len(replicas)} replicas, not 8")
    boxes = {component.name: component.box(masters) for component in replicas}
    if any(not component.placed for component in replicas):
        raise common.CheckFailure("a replica is not placed")
    gaps = []
    for name, box in sorted(boxes.items()):
        same_row = [(other, against) for other, against in boxes.items()
                    if other != name and against[1] < box[3] and box[1] < against[3] and against[0] >= box[2] - 1e-6]
        if same_row:
            other, against = min(same_row, key=lambda item: item[1][0])
            gaps.append((name, other, against[0] - box[2]))
    if len(gaps) != 6:
        raise common.CheckFailure(f"found {len(gaps)} channels between replicas in their rows, not 6")
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--replica-def", help="replica layout instead of the stage's")
    parser.add_argument("--top-def", help="top layout instead of the stage's")
    common.stepping_argument(parser)
    args = parser.parse_args()

    def body():
        failures = []
        definition, lefs = common.stage_layout(args.build, "lpm_replica", args.stage)
        definition = common.need(args.replica_def or definition, "replica layout")
        print(f"floorplan: reading {definition}", flush=True)
        figure, used, core = utilization(definition, lefs)
        print(f"floorplan: replica core {core:.1f} um2, cells {used['cells']:.1f}, taps {used['taps']:.1f}, "
              f"macros {used['macros']:.1f} um2", flush=True)
        print(f"floorplan: replica utilization {figure:.1f}% (target {TARGET_PCT:.0f} +- {TOLERANCE_PCT:.0f}%)",
              flush=True)
        if abs(figure - TARGET_PCT) > TOLERANCE_PCT:
            failures.append(f"replica utilization {figure:.1f}% is more than {TOLERANCE_PCT:.0f} points from "
                            f"{TARGET_PCT:.0f}%")

        definition, lefs = common.stage_layout(args.build, "elgafar_lpm", args.stage)
        definition = common.need(args.top_def or definition, "top layout")
        print(f"floorplan: reading {definition}", flush=True)
        for west, east, gap in channels(definition, lefs):
            print(f"floorplan: channel {west} to {east} {gap:.2f} um (limit {CHANNEL_LIMIT:.0f} um)", flush=True)
            if gap > CHANNEL_LIMIT + 1e-6:
                failures.append(f"the channel from {west} to {east} is {gap:.2f} um")
        return "; ".join(failures) or None

    common.guarded(NAME, body, args.stepping)


if __name__ == "__main__":
    main()
