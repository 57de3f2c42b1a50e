#!/usr/bin/env python3
"""Hand-off folder README"""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "pclk")
CLOCK_SLEW = 20.0


def contents(args):
    """Give (file, what it holds, corner, where it comes from, parasitics) for every file of the hand-off"""
    top_spef = os.path.join(args.top_run, "parasitics", "{}.spef")
    replica_spef = os.path.join(args.replica_run, "parasitics", "{}.spef")
    rows = [
        ("elgafar_lpm.gds", "layout of the top with the eight replicas merged", "all",
         f"{args.top}/6_final.gds", "none"),
        ("elgafar_lpm.lef", "abstract of the top, every used layer blocked over the die", "all",
         f"{args.top}/7_eco.odb", "none"),
    ]
    for corner in CORNERS:
        rows.append((f"elgafar_lpm_{corner}.lib", f"timing abstract of the whole block, on lpm_replica_{corner}.lib",
                     corner, f"{args.top}/7_eco.odb", top_spef.format(corner)))
    rows += [
        ("elgafar_lpm.v", "netlist of the top, without taps and fillers", "all", f"{args.top}/6_final.v", "none"),
    ]
    for corner in CORNERS:
        rows.append((f"elgafar_lpm_{corner}.spef", "parasitics of the top", corner, f"sign-off run {args.top_run}",
                     top_spef.format(corner)))
    rows += [
        ("elgafar_lpm_func.sdc", "functional mode constraints", "all", f"{args.top}/7_eco.odb", "none"),
        ("elgafar_lpm_shift.sdc", "scan shift mode constraints", "all", f"{args.top}/7_eco.odb", "none"),
        ("lpm_replica.v", "netlist of the replica", "all", f"{args.replica}/6_final.v", "none"),
        ("lpm_replica.lef", "abstract of the replica", "all", f"{args.replica}/7_eco.odb", "none"),
    ]
    for corner in CORNERS:
        rows.append((f"lpm_replica_{corner}.lib", "timing view of the replica", corner, f"{args.replica}/7_eco.odb",
                     replica_spef.format(corner)))
    for corner in CORNERS:
        rows.append((f"lpm_replica_{corner}.spef", "parasitics of the replica", corner,
                     f"sign-off run {args.replica_run}", replica_spef.format(corner)))
    return rows


def spef_date(path):
    """Give the date line of a SPEF header"""
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\*DATE\s+"([^"]*)"', line)
            if found:
                return found.group(1)
            if line.startswith("*NAME_MAP"):
                break
    sys.exit(f"handoff: {path} has no *DATE in its header")


def extractions(args, files):
    """Give a row for each level's sign-off extraction, and whether its three corner files are the same"""
    checksums = {name: checksum for name, _, _, _, _, checksum in files}
    rows = []
    for level, run in (("elgafar_lpm", args.top_run), ("lpm_replica", args.replica_run)):
        same = len({checksums[f"{level}_{corner}.spef"] for corner in CORNERS}) == 1
        rows.append((level, run, spef_date(os.path.join(run, "parasitics", "SS.spef")),
                     "one extraction" if same else "differ"))
    return rows


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def die_size(lef):
    with open(lef) as handle:
        found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not found:
        sys.exit(f"handoff: {lef} gives no SIZE")
    return found.group(1), found.group(2)


def table(rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def pin_block(text, pin):
    """Give the Liberty text of one pin group"""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    return None


def clock_figures(lib, clock, slew):
    """Give a clock pin's minimum period and its clock tree paths to a rising clock pin at one input slew

    The paths are kept by their sense. A negative one leads to sinks behind an inverting gate, which a falling
    clock at the port clocks.
    """
    with open(lib) as handle:
        text = handle.read()
    block = pin_block(text, clock)
    if block is None:
        sys.exit(f"handoff: {lib} has no pin {clock}")
    figures = {}
    period = re.search(r"timing_type : minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)", block)
    figures["period"] = float(period.group(1)) if period else None
    paths = re.finditer(r"timing\(\)\s*\{\s*(?:timing_sense : (\w+);\s*)?timing_type : (min|max)_clock_tree_path;\s*"
                        r"cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", block)
    for found in paths:
        sense, kind, name, values = found.groups()
        template = re.search(rf"lu_table_template\({name}\)\s*\{{[^}}]*index_1\(\"([^\"]+)\"\)", text)
        slews = [float(value) for value in template.group(1).split(",")]
        if slew not in slews:
            sys.exit(f"handoff: {lib} has no {slew} ps point in the clock tree table of {clock}")
        figures.setdefault(sense or "positive_unate", {})[kind] = float(values.split(",")[slews.index(slew)])
    for kind in ("min", "max"):
        if kind not in figures.get("positive_unate", {}):
            sys.exit(f"handoff: {lib} gives {clock} no {kind} clock tree path")
    return figures


def clock_rows(clocks):
    """Give the rows of the clock figures, and the clocks that have inverted sinks"""
    rows = [("Figure",) + CORNERS]
    for clock in CLOCKS:
        rows.append((f"{clock} minimum period",) + tuple(
            "none" if clocks[corner][clock]["period"] is None else f"{clocks[corner][clock]['period']:.1f}"
            for corner in CORNERS))
    inverted = [clock for clock in CLOCKS if any("negative_unate" in clocks[corner][clock] for corner in CORNERS)]
    for clock in CLOCKS:
        for sense, label in (("positive_unate", ""), ("negative_unate", ", inverted sinks")):
            if sense == "negative_unate" and clock not in inverted:
                continue
            rows.append((f"{clock} clock tree path{label}",) + tuple(
                "none" if sense not in clocks[corner][clock] else
                f"{clocks[corner][clock][sense]['min']:.1f} to {clocks[corner][clock][sense]['max']:.1f}"
                for corner in CORNERS))
    return rows, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--top", required=True, help="the top's build folder of this stepping")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run of this stepping")
    parser.add_argument("--replica", required=True, help="the replica's build folder of this stepping")
    parser.add_argument("--replica-run", required=True, help="the replica's sign-off run of this stepping")
    args = parser.parse_args()

    # Check and sum every file
    files = []
    for name, what, corner, source, parasitics in contents(args):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or not os.path.getsize(path):
            sys.exit(f"handoff: {path} is missing or empty")
        files.append((name, what, corner, source, parasitics, digest(path)))
        print(f"handoff: {name} from {source}, parasitics {parasitics}", flush=True)
    width, height = die_size(os.path.join(args.folder, "elgafar_lpm.lef"))

    text = [
        f"Elgafar-LPM {args.stepping} hand-off",
        "=" * len(f"Elgafar-LPM {args.stepping} hand-off"),
        "",
        f"This folder holds the routed top level ``elgafar_lpm`` of stepping {args.stepping}, {width} x {height} um,",
        "with its eight ``lpm_replica`` instances, as the chip top reads it. The integration notes of the",
        "repository describe the supplies, the clock, the port budgets, the resets and the scan chains.",
        "",
        "Files",
        "-----",
        "",
    ]
    rows = [("File", "Contents", "Corner", "Written from", "Extraction")] + [row[:5] for row in files]
    text += table(rows, [max(len(row[column]) for row in rows) for column in range(5)])
    text += [
        "",
        "Parasitics",
        "----------",
        "",
        "Every SPEF file of this folder is a copy of the sign-off command's own extraction of its level",
        "and stepping, and every timing view was written on that extraction. These are the sign-off runs",
        "of the two levels, with the date that their SPEF headers give.",
        "",
    ]
    runs = extractions(args, files)
    rows = [("Level", "Sign-off run", "Extracted", "SS, TT and FF")] + runs
    text += table(rows, [max(len(row[column]) for row in rows) for column in range(4)])
    text += [""]
    if all(row[3] == "one extraction" for row in runs):
        text += [
            "The kit has one set of extraction rules, so the sign-off command extracts each level once and",
            "writes that extraction for SS, TT and FF alike. The three SPEF files of each level are the same",
            "file, as their checksums show, and the timing views of the three corners differ only in the",
            "cells' and the replicas' Liberty, not in their wires.",
        ]
    else:
        text += [f"The three SPEF files of ``{level}`` differ, so each corner of that level has an extraction of its own."
                 for level, _, _, kind in runs if kind == "differ"]
    text += [
        "",
        "Timing abstracts",
        "----------------",
        "",
        "Each Liberty abstract was written in a layout session of its own, with that corner's cells, the",
        "replicas' view of the same corner and the top's sign-off extraction of that corner, from the",
        "functional constraints without their port drivers, so no driver counts into the arcs. The",
        "replica's views were written the same way on the replica's sign-off extraction, apart from the",
        "flow's own views, which rest on the layout tool's extraction. Use ``elgafar_lpm_SS.lib`` for",
        "setup and ``elgafar_lpm_FF.lib`` for hold, with ``elgafar_lpm.lef``.",
        "",
        "The two SDC files are the modes as the layout tool read them on the final layout, drivers",
        "included. Their port budgets name the register clock pin whose arrival is nearest the mean,",
        "so they apply to the netlists and SPEF files of this folder only.",
        "",
        "Clock figures",
        "-------------",
        "",
        f"The abstracts give these figures in ps, the clock tree paths to a rising clock pin at a {CLOCK_SLEW:g} ps",
        "input slew, from the early to the late arrival with the 5% derate applied.",
    ]
    clocks = {corner: {clock: clock_figures(os.path.join(args.folder, f"elgafar_lpm_{corner}.lib"), clock, CLOCK_SLEW)
                       for clock in CLOCKS} for corner in CORNERS}
    rows, inverted = clock_rows(clocks)
    for clock in inverted:
        text += [
            f"The ``{clock}`` sinks behind an inverting gate have a clock tree path of their own, from a falling",
            "clock at the port. Paths into and out of them have half a cycle, so they count twice in the",
            "minimum period.",
        ]
    text += [""]
    text += table(rows, [max(len(row[column]) for row in rows) for column in range(4)])
    text += [
        "",
        "Estimates",
        "---------",
        "",
        "The SRAM macros inside each replica have one Liberty view, a typical one, which the replica's",
        "views read at SS, TT and FF alike. Every figure that involves an SRAM is therefore an estimate.",
        "In these files that covers the clock tree delay of every abstract at SS and FF, because the",
        "replica tree drives the SRAM clock pins at their typical load, and the setup and hold figures",
        "of every register-to-SRAM and SRAM-to-register path inside the replicas. No port arc passes",
        "through an SRAM: the key and result ports start or end at registers, and the APB read data is",
        "combinational from the APB inputs within the top.",
        "",
        "Checksums",
        "---------",
        "",
        "::",
        "",
    ]
    text += [f"   {checksum}  {name}" for name, _, _, _, _, checksum in files]
    with open(os.path.join(args.folder, "README.rst"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"handoff: wrote {os.path.join(args.folder, 'README.rst')} with {len(files)} files", flush=True)


if __name__ == "__main__":
    main()
