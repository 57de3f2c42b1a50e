#!/usr/bin/env python3
"""Cell mix and clock trees of each level"""

import argparse
import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import layout  # noqa: E402

NAME = "cell_mix"
ROLES = ("logic", "clock tree", "hold", "port", "spare", "unclassified")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_PORTS = ("clk_core", "pclk")
SPARE = re.compile(r"^spare_")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_in_\d+_buffer)$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_(trunk|htree|tap|delay)_)|\.u_icg$")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
SIGNOFF_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


def plain(name):
    return name.replace("\\", "")


def flavor(master):
    match = FLAVOR.search(master)
    return FLAVOR_NAMES[match.group(1)] if match else "other"


class ClockTrees(layout.Connections):
    """Clock cells, leaves and sinks, traced forward from the clock ports through repeaters and clock gates"""

    def __init__(self, design, masters):
        super().__init__(design, masters)
        self.cells = {}
        self.gates = {}
        self.leaves = []
        self.registers = {}
        self.odd = []
        for port in CLOCK_PORTS:
            if port in design.pins:
                self.trace(port)

    def output(self, inst):
        pins = [pin for pin, direction in self.master(inst).directions.items() if direction == "OUTPUT"]
        return self.net_of.get((inst, pins[0])) if len(pins) == 1 else None

    def near_port(self, inst, steps=16):
        """Tell whether a cell reaches a port through repeaters
        Hold repair at the top put up to 14 hold cells between a port and its port buffer."""
        cells = {inst}
        for _ in range(steps):
            nets = {self.net_of.get((cell, pin)) for cell in cells for pin in self.master(cell).directions}
            if any(self.ports(net) for net in nets if net):
                return True
            cells = {other for net in nets if net for other, _ in self.design.nets.get(net, [])
                     if other != "PIN" and REPEATER.match(self.master(other).name)} - cells
        return False

    def trace(self, port):
        stack = [(self.design.pins[port], False)]
        seen = set()
        while stack:
            net, gated = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            registers, spares, macros = 0, 0, 0
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN" or self.direction(inst, pin) != "INPUT":
                    continue
                master = self.master(inst)
                through = "CLK" if CLOCK_GATE.match(master.name) else "A" if REPEATER.match(master.name) else None
                if master.is_block:
                    macros += 1
                elif pin == through:
                    if inst in self.cells and self.cells[inst] != port:
                        self.odd.append((inst, f"on both {self.cells[inst]} and {port}"))
                    self.cells[inst] = port
                    if through == "CLK":
                        self.gates[inst] = port
                    if self.output(inst):
                        stack.append((self.output(inst), gated or through == "CLK"))
                elif pin == "CLK" and "CLK" in master.directions:
                    self.registers[inst] = (port, gated)
                    if SPARE.match(inst):
                        spares += 1
                    else:
                        registers += 1
                else:
                    self.odd.append((inst, f"takes {port} on its pin {pin}"))
            if registers + spares + macros:
                driver = self.drivers(net)
                self.leaves.append((net, port, gated, driver[0][0] if driver else "PIN", registers, spares, macros))


def classify(design, masters, trees, taken=frozenset()):
    """Give each component its role, and list those whose name and connections disagree"""
    roles = {}
    odd = list(trees.odd)
    for name, component in design.components.items():
        master = masters[component.master]
        clean = plain(name)
        if master.is_block:
            roles[name] = "macro"
            continue
        if master.kind.startswith("CORE SPACER"):
            roles[name] = "filler"
            continue
        if master.kind.startswith(("CORE WELLTAP", "ENDCAP")):
            roles[name] = "tap"
            continue
        role = "logic"
        if SPARE.match(clean) and clean not in taken:
            role = "spare"
        elif name in trees.cells:
            role = "clock tree"
            if HOLD.match(clean) or PORT_BUFFER.match(clean):
                odd.append((name, "is named as a hold or port cell but drives a clock"))
                role = "unclassified"
        elif CLOCK_NAME.search(clean):
            odd.append((name, "is named as a clock cell but is on no clock tree"))
            role = "unclassified"
        elif HOLD.match(clean):
            role = "hold"
        elif PORT_BUFFER.match(clean):
            role = "port"
            if not trees.near_port(name):
                odd.append((name, "is named as a port buffer but reaches no port through buffers"))
                role = "unclassified"
        roles[name] = role
    registers = [name for name, component in design.components.items() if roles[name] != "macro"
                 and "CLK" in masters[component.master].directions and name not in trees.registers
                 and name not in trees.cells]
    odd += [(name, "is a register on no traced clock") for name in registers]
    return roles, odd


def tally(design, masters, roles, value=None):
    """Add up count, area and an optional value per role and flavor"""
    table = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, component in design.components.items():
        row = table[(roles[name], flavor(component.master))]
        row[0] += 1
        row[1] += masters[component.master].area
        row[2] += value(name, component) if value else 0.0
    return table


def print_tables(tag, table, unit=None):
    """Print a table by role and one by flavor of the standard cells, then the taps and fillers apart"""
    heading = f"{'cells':>8s} {'area um2':>10s}" + (f" {unit:>12s}" if unit else "")

    def line(label, row):
        print(f"{tag}: {label:14s} {row[0]:8d} {row[1]:10.2f}" + (f" {row[2]:12.1f}" if unit else ""))

    def total(keys):
        rows = [table[key] for key in keys if key in table]
        return [sum(row[index] for row in rows) for index in range(3)]

    flavors = sorted({key[1] for key in table if key[0] in ROLES})
    cells = [key for key in table if key[0] in ROLES]
    print(f"{tag}: {'role':14s} {heading}")
    for role in ROLES:
        if any(key[0] == role for key in cells):
            line(role, total([(role, name) for name in flavors]))
    print(f"{tag}: {'flavor':14s} {heading}")
    for name in flavors:
        line(name, total([(role, name) for role in ROLES]))
    line("standard cells", total(cells))
    for role in ("tap", "filler"):
        line(role, total([key for key in table if key[0] == role]))
    column, shape = (2, "12.1f") if unit else (0, "12d")
    print(f"{tag}: {unit or 'cells':14s} " + " ".join(f"{name:>12s}" for name in flavors))
    for role in ROLES:
        if any(key[0] == role for key in cells):
            print(f"{tag}: {role:14s} " + " ".join(format(table[(role, name)][column] if (role, name) in table
                                                          else 0, shape) for name in flavors))


def print_macros(tag, design, roles):
    macros = collections.Counter(component.master for name, component in design.components.items()
                                 if roles[name] == "macro")
    print(f"{tag}: macros apart: " + (", ".join(f"{number} {master}" for master, number in sorted(macros.items()))
                                      or "none"), flush=True)


def print_odd(tag, odd):
    reasons = collections.defaultdict(list)
    for name, reason in odd:
        reasons[plain(name)].append(reason)
    print(f"{tag}: {len(reasons)} cells not fully classified", flush=True)
    for name, texts in sorted(reasons.items()):
        print(f"{tag}: not fully classified: {name} {'; '.join(texts)}", flush=True)


def tree_power(path, trees):
    """Sum sign-off's internal, switching and leakage power of the tree's cells, in mW"""
    wanted = {plain(name) for name in trees.cells}
    sums = [0.0, 0.0, 0.0]
    with open(common.need(path, "power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise common.CheckFailure(f"{path} has no instance power columns")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in wanted:
                wanted.discard(fields[0])
                for index in range(3):
                    sums[index] += float(fields[2 + index]) * 1e3
    if wanted:
        raise common.CheckFailure(f"{len(wanted)} clock tree cells are missing from the power table {path}, such "
                                  f"as {sorted(wanted)[0]}")
    return sums


def signoff_figures(path):
    with open(common.need(path, "sign-off report")) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in SIGNOFF_FIGURES if name not in figures]
    if missing:
        raise common.CheckFailure(f"{path} has no figure {', '.join(missing)}")
    return {name: figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
            for name in SIGNOFF_FIGURES}


def report_trees(tag, level, design, masters, trees, out):
    """Print the tree's cells, leaves and clock gate share, and write the leaves to a table"""
    by_master = collections.Counter(design.components[name].master for name in trees.cells)
    print(f"{tag}: clock tree cells {len(trees.cells)}, of them {len(trees.gates)} clock gates", flush=True)
    for master, number in sorted(by_master.items()):
        print(f"{tag}:   {master:26s} {flavor(master):5s} {number:5d} {number * masters[master].area:9.3f} um2")
    for name in FLAVOR_NAMES.values():
        cells = [cell for cell in trees.cells if flavor(design.components[cell].master) == name]
        if cells:
            area = sum(masters[design.components[cell].master].area for cell in cells)
            print(f"{tag}:   {name:32s} {len(cells):5d} {area:9.3f} um2")

    # Summarize the leaves per clock
    for port in CLOCK_PORTS:
        leaves = [leaf for leaf in trees.leaves if leaf[1] == port]
        if not leaves:
            continue
        sinks = [sum(leaf[4:]) for leaf in leaves]
        print(f"{tag}: {port} leaves {len(leaves)} ({sum(leaf[2] for leaf in leaves)} behind a clock gate), "
              f"sinks {sum(sinks)} (registers {sum(leaf[4] for leaf in leaves)}, spare flops "
              f"{sum(leaf[5] for leaf in leaves)}, macro pins {sum(leaf[6] for leaf in leaves)}), per leaf "
              f"{min(sinks)} to {max(sinks)}, median {statistics.median(sinks):g}", flush=True)

        # Count the functional registers behind a clock gate
        registers = [gated for name, (clock, gated) in trees.registers.items()
                     if clock == port and not SPARE.match(name)]
        gates = sum(1 for clock in trees.gates.values() if clock == port)
        share = 100.0 * sum(registers) / len(registers) if registers else 0.0
        print(f"{tag}: {port} registers {len(registers)}, behind a clock gate {sum(registers)} ({share:.1f}%), "
              f"clock gates {gates}", flush=True)

    path = os.path.join(out, f"{level}_clock_leaves.tsv")
    with open(path, "w") as handle:
        handle.write("net\tclock\tgated\tdriver\tdriver_cell\tregisters\tspare_flops\tmacro_pins\n")
        for net, port, gated, driver, registers, spares, macros in sorted(trees.leaves):
            cell = design.components[driver].master if driver in design.components else "port"
            handle.write(f"{plain(net)}\t{port}\t{int(gated)}\t{plain(driver)}\t{cell}\t{registers}\t{spares}\t"
                         f"{macros}\n")
    print(f"{tag}: leaves written to {path}", flush=True)


def read_level(args, level, tag):
    """Read a level's layout, trace its clocks and give every cell its role"""
    if level in args.given:
        definition = common.need(args.given[level], "layout")
        lefs = [common.tech_lef()] + common.cell_lefs() + common.macro_lefs(args.build)
    else:
        definition, lefs = common.stage_layout(args.build, level, args.stage)
    masters, design = common.read_layout(definition, lefs, tag)
    print(f"{tag}: {level}: tracing the clocks", flush=True)
    trees = ClockTrees(design, masters)
    taken = frozenset()
    if level in args.taken_lists:
        with open(common.need(args.taken_lists[level], "list of taken spares")) as handle:
            taken = frozenset(line.strip() for line in handle if line.strip())
        print(f"{tag}: {level}: {len(taken)} spare cells taken by the change count as logic", flush=True)
    roles, odd = classify(design, masters, trees, taken)
    return masters, design, trees, roles, odd


def layout_arguments(parser):
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--level", choices=common.LEVELS, action="append", help="default: both")
    parser.add_argument("--def", dest="definitions", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's layout instead of the stage's")
    parser.add_argument("--taken", action="append", default=[], metavar="LEVEL=FILE",
                        help="spare cells that a later stepping's change took, counted as logic")
    common.stepping_argument(parser)


def parse_layout_arguments(parser):
    args = parser.parse_args()
    args.levels = args.level or list(common.LEVELS)
    args.given = dict(item.split("=", 1) for item in args.definitions)
    args.taken_lists = dict(item.split("=", 1) for item in args.taken)
    return args


def main():
    parser = argparse.ArgumentParser()
    layout_arguments(parser)
    parser.add_argument("--power", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off's instance power table (default: the level's sign-off run)")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off's report (default: the level's sign-off run)")
    parser.add_argument("--out", required=True, help="folder for the leaf tables")
    args = parse_layout_arguments(parser)

    def body():
        os.makedirs(args.out, exist_ok=True)
        tables = dict(item.split("=", 1) for item in args.power)
        reports = dict(item.split("=", 1) for item in args.report)
        for level in args.levels:
            tag = f"{NAME}: {level}"
            masters, design, trees, roles, odd = read_level(args, level, NAME)
            print_tables(tag, tally(design, masters, roles))
            print_macros(tag, design, roles)
            report_trees(tag, level, design, masters, trees, args.out)

            # Price the tree from sign-off's power table
            signoff = os.path.join(args.build, f"signoff_{level}")
            table = tables.get(level, os.path.join(signoff, "power", "instances.tsv"))
            internal, switching, leakage = tree_power(table, trees)
            print(f"{tag}: clock tree power at sign-off's corner {internal + switching + leakage:.4f} mW: internal "
                  f"{internal:.4f}, switching {switching:.4f}, leakage {leakage:.6f} mW ({table})", flush=True)
            figures = signoff_figures(reports.get(level, os.path.join(signoff, "report.json")))
            print(f"{tag}: sign-off figures " + ", ".join(f"{name} {value:.4f}" for name, value in figures.items()),
                  flush=True)
            print_odd(tag, odd)
        return None

    common.guarded(NAME, body, args.stepping)


if __name__ == "__main__":
    main()
