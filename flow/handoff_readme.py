#!/usr/bin/env python3
"""Hand-off folder README"""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
CLOCK_SLEW = 20.0


def contents(top, replica):
    """Give (file, what it holds, where it comes from) for every file of the hand-off"""
    rows = [
        ("elgafar_lpm.gds", "layout of the top with the eight replicas merged", f"{top}/6_final.gds"),
        ("elgafar_lpm.lef", "abstract of the top, every used layer blocked over the die", f"{top}/7_eco.odb"),
    ]
    for corner in CORNERS:
        rows.append((f"elgafar_lpm_{corner}.lib", f"timing abstract of the whole block at {corner}",
                     f"{top}/7_eco.odb"))
    rows += [
        ("elgafar_lpm.v", "netlist of the top, without taps and fillers", f"{top}/6_final.v"),
        ("elgafar_lpm_SS.spef", "parasitics of the top", f"{top}/6_final_SS.spef"),
        ("elgafar_lpm_TT.spef", "parasitics of the top, the SS extraction", f"{top}/6_final_SS.spef"),
        ("elgafar_lpm_FF.spef", "parasitics of the top", f"{top}/6_final_FF.spef"),
        ("elgafar_lpm_func.sdc", "functional mode constraints", f"{top}/7_eco.odb"),
        ("elgafar_lpm_shift.sdc", "scan shift mode constraints", f"{top}/7_eco.odb"),
        ("lpm_replica.v", "netlist of the replica", f"{replica}/6_final.v"),
        ("lpm_replica.lef", "abstract of the replica", f"{replica}/views/lpm_replica.lef"),
    ]
    for corner in CORNERS:
        rows.append((f"lpm_replica_{corner}.lib", f"timing view of the replica at {corner}",
                     f"{replica}/views/lpm_replica_{corner}.lib"))
    for corner in CORNERS:
        rows.append((f"lpm_replica_{corner}.spef", "parasitics of the replica", f"{replica}/6_final_{corner}.spef"))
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
    """Give a clock pin's minimum period and its rising clock tree paths at one input slew"""
    with open(lib) as handle:
        text = handle.read()
    block = pin_block(text, clock)
    if block is None:
        sys.exit(f"handoff: {lib} has no pin {clock}")
    figures = {}
    period = re.search(r"timing_type : minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)", block)
    figures["period"] = float(period.group(1)) if period else None
    for kind in ("min", "max"):
        found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)", block)
        if not found:
            sys.exit(f"handoff: {lib} gives {clock} no {kind} clock tree path")
        template = re.search(rf"lu_table_template\({found.group(1)}\)\s*\{{[^}}]*index_1\(\"([^\"]+)\"\)", text)
        slews = [float(value) for value in template.group(1).split(",")]
        if slew not in slews:
            sys.exit(f"handoff: {lib} has no {slew} ps point in the clock tree table of {clock}")
        figures[kind] = float(found.group(2).split(",")[slews.index(slew)])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--top", required=True, help="the top's build folder of this stepping")
    parser.add_argument("--replica", required=True, help="the replica's build folder of this stepping")
    args = parser.parse_args()

    # Check and sum every file
    files = []
    for name, what, source in contents(args.top, args.replica):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or not os.path.getsize(path):
            sys.exit(f"handoff: {path} is missing or empty")
        files.append((name, what, source, digest(path)))
        print(f"handoff: {name} from {source}", flush=True)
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
    text += table([("File", "Contents", "Written from")] + [(name, what, source) for name, what, source, _ in files],
                  [max(len(row[column]) for row in files + [("File", "Contents", "Written from", "")])
                   for column in range(3)])
    text += [
        "",
        "Timing abstracts",
        "----------------",
        "",
        "Each Liberty abstract was written in a layout session of its own, with that corner's cells, the",
        "replicas' view of the same corner and the top's parasitics, from the functional constraints",
        "without their port drivers, so no driver counts into the arcs. Use ``elgafar_lpm_SS.lib`` for",
        "setup and ``elgafar_lpm_FF.lib`` for hold, with ``elgafar_lpm.lef``. The kit has one set of",
        "extraction rules, so the three SPEF files of each level hold the same extraction. The top's final",
        "stage writes SS and FF, and its TT file is a copy of the SS one.",
        "",
        "The two SDC files are the modes as the layout tool read them on the final layout, drivers",
        "included. Their port budgets name the register clock pin whose arrival is nearest the mean,",
        "so they apply to the netlists and SPEF files of this folder only.",
        "",
        "Clock figures",
        "-------------",
        "",
        f"The abstracts give these figures in ps, the clock tree paths for a rising clock at a {CLOCK_SLEW:g} ps",
        "input slew, from the early to the late arrival with the 5% derate applied.",
        "",
    ]
    clocks = {corner: {clock: clock_figures(os.path.join(args.folder, f"elgafar_lpm_{corner}.lib"), clock, CLOCK_SLEW)
                       for clock in ("clk_core", "pclk")} for corner in CORNERS}
    rows = [("Figure",) + CORNERS,
            ("clk_core minimum period",) + tuple(
                "none" if clocks[corner]["clk_core"]["period"] is None else f"{clocks[corner]['clk_core']['period']:.1f}"
                for corner in CORNERS)]
    for clock in ("clk_core", "pclk"):
        rows.append((f"{clock} clock tree path",) + tuple(
            f"{clocks[corner][clock]['min']:.1f} to {clocks[corner][clock]['max']:.1f}" for corner in CORNERS))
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
    text += [f"   {checksum}  {name}" for name, _, _, checksum in files]
    with open(os.path.join(args.folder, "README.rst"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"handoff: wrote {os.path.join(args.folder, 'README.rst')} with {len(files)} files", flush=True)


if __name__ == "__main__":
    main()
