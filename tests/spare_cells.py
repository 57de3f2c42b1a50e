#!/usr/bin/env python3
"""Spare cell share, reach and connections"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import layout  # noqa: E402

NAME = "spare_cells"
SHARE_PCT = 2.0
REACH = 25.0
SPARE = re.compile(r"^spare_")
FUNCTIONS = {
    "NAND2": re.compile(r"^NAND2x"),
    "NOR2": re.compile(r"^NOR2x"),
    "inverter": re.compile(r"^INVx"),
    "AO22 (mux)": re.compile(r"^AO22x"),
    "scan flop": re.compile(r"^SDF[HL]x"),
}
BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk_core", "pclk")


class Connections(layout.Connections):
    """Nets of the layout, traced through buffers to their sources and scan sinks"""

    def source(self, net, depth=0):
        """Follow a net back through buffers, inverters and clock gates to a port or a cell output"""
        if depth > 64:
            return ("loop", net)
        ports = self.ports(net)
        if ports:
            return ("port", ports[0])
        drivers = self.drivers(net)
        if len(drivers) != 1:
            return ("undriven" if not drivers else "multiple", net)
        inst, pin = drivers[0]
        master = self.master(inst).name
        through = "A" if BUFFER.match(master) else "CLK" if CLOCK_GATE.match(master) else None
        if through and (inst, through) in self.net_of:
            return self.source(self.net_of[(inst, through)], depth + 1)
        return ("cell", inst, pin, master)

    def sinks(self, net, depth=0):
        """Follow a net forward through buffers and inverters to scan inputs and ports"""
        found = [("port", port) for port in self.ports(net)]
        if depth > 64:
            return found
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN" or self.direction(inst, pin) == "OUTPUT":
                continue
            master = self.master(inst).name
            if pin == "SI":
                found.append(("scan", inst))
            elif BUFFER.match(master) and pin == "A" and (inst, "Y") in self.net_of:
                found += self.sinks(self.net_of[(inst, "Y")], depth + 1)
        return found


def functional_register(inst, pin, connections, taken):
    """Tell whether a net's pin is the clock pin of a register that is not a spare"""
    if inst == "PIN" or SPARE.match(inst) and inst not in taken or pin != "CLK":
        return False
    master = connections.master(inst)
    return not master.is_block and not CLOCK_GATE.match(master.name)


def check_flop(name, connections):
    """Give what is wrong with a spare flop's clock, chain and data"""
    problems = []
    clock = connections.net_of.get((name, "CLK"))
    origin = connections.source(clock) if clock else ("open",)
    if origin[0] != "port" or origin[1] not in CLOCK_PORTS:
        problems.append(f"its clock comes from {origin[:2]}, not from a clock port")
    scan_in = connections.net_of.get((name, "SI"))
    origin = connections.source(scan_in) if scan_in else ("open",)
    if not (origin[0] == "port" and origin[1].startswith("scan_in")
            or origin[0] == "cell" and origin[2] == "QN" and FUNCTIONS["scan flop"].match(origin[3])):
        problems.append(f"its scan input comes from {origin[:2]}, not from a chain")
    scan_out = connections.net_of.get((name, "QN"))
    ends = connections.sinks(scan_out) if scan_out else []
    if not any(kind == "scan" or kind == "port" and where.startswith("scan_out") for kind, where in ends):
        problems.append("its output reaches no scan input or scan output")
    data = connections.net_of.get((name, "D"))
    origin = connections.source(data) if data else ("open",)
    if not (origin[0] == "cell" and origin[3].startswith("TIE")):
        problems.append(f"its data input comes from {origin[:2]}, not from a tie cell")
    return problems


def check_level(level, definition, lefs, taken=frozenset(), judge_reach=True):
    masters, design = common.read_layout(definition, lefs, "spares")
    cells = [component for component in design.components.values()
             if not masters[component.master].is_block and not masters[component.master].is_physical]
    spares = [component for component in cells if SPARE.match(component.name) and component.name not in taken]
    if not spares:
        raise common.CheckFailure(f"{level} has no spare cells")
    failures = []

    # Add up the spare share of cell area
    cell_area = sum(masters[component.master].area for component in cells)
    spare_area = sum(masters[component.master].area for component in spares)
    share = 100.0 * spare_area / cell_area
    groups = {re.match(r"^(spare_[a-z]*\d+)_", component.name).group(1) for component in spares
              if re.match(r"^(spare_[a-z]*\d+)_", component.name)}
    print(f"spares: {level}: {len(groups)} groups, {len(spares)} cells, {spare_area:.1f} of {cell_area:.1f} um2 "
          f"({share:.2f}% of cell area, at least {SHARE_PCT:.0f}%)", flush=True)
    if share < SHARE_PCT:
        failures.append(f"{level} spares take {share:.2f}% of cell area")

    # Find a spare of each function within reach of every cell
    buckets = {}
    for component in spares:
        for function, pattern in FUNCTIONS.items():
            if pattern.match(component.master):
                x, y = component.centre(masters)
                buckets.setdefault(function, {}).setdefault((int(x // REACH), int(y // REACH)), []).append((x, y))
    for function in FUNCTIONS:
        if function not in buckets:
            raise common.CheckFailure(f"{level} has no spare {function}")
    others = [component for component in cells if not SPARE.match(component.name) or component.name in taken]
    for function in FUNCTIONS:
        far = []
        worst = 0.0
        for component in others:
            x, y = component.centre(masters)
            column, row = int(x // REACH), int(y // REACH)
            nearest = math.inf
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for spot in buckets[function].get((column + dx, row + dy), []):
                        nearest = min(nearest, math.hypot(spot[0] - x, spot[1] - y))
            if nearest > REACH:
                far.append(component.name)
            else:
                worst = max(worst, nearest)
        print(f"spares: {level}: {len(others) - len(far)} of {len(others)} cells have a spare {function} within "
              f"{REACH:.0f} um (farthest {worst:.1f} um)", flush=True)
        for name in far[:5]:
            print(f"spares: {level}: {name} has no spare {function} within {REACH:.0f} um", flush=True)
        if far and judge_reach:
            failures.append(f"{len(far)} {level} cells have no spare {function} within {REACH:.0f} um")
    if not judge_reach:
        print(f"spares: {level}: reach is not judged here: it holds for the pool that a change starts from, and a "
              f"later stepping keeps every spare where the first placed it", flush=True)

    # Check the spare flops' clock, chain and data
    connections = Connections(design, masters)
    flops = [component.name for component in spares if FUNCTIONS["scan flop"].match(component.master)]
    wrong = 0
    alone = []
    for name in flops:
        leaf = connections.net_of.get((name, "CLK"))
        if not any(functional_register(inst, pin, connections, taken) for inst, pin in connections.design.nets.get(leaf, [])):
            alone.append(name)
        problems = check_flop(name, connections)
        if problems:
            wrong += 1
            if wrong <= 5:
                print(f"spares: {level}: spare flop {name}: {'; '.join(problems)}", flush=True)
    print(f"spares: {level}: {len(flops) - wrong} of {len(flops)} spare flops are clocked from a clock port, sit "
          f"on a chain and have their data tied", flush=True)
    print(f"spares: {level}: {len(flops) - len(alone)} of {len(flops)} spare flops hang on a clock leaf that drives "
          f"a functional register, {len(alone)} on a leaf of spare flops alone", flush=True)
    for name in alone[:5]:
        print(f"spares: {level}: spare flop {name} hangs on clock net {connections.net_of.get((name, 'CLK'))}, "
              f"which drives no functional register", flush=True)
    if wrong:
        failures.append(f"{wrong} {level} spare flops are off the clock tree or a chain, or have untied data")
    if alone:
        failures.append(f"{len(alone)} {level} spare flops hang on clock leaves that drive no functional register")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", choices=common.LEVELS, action="append", help="default: both")
    parser.add_argument("--def", dest="definition", help="layout instead of the stage's (with one --level)")
    parser.add_argument("--taken", action="append", default=[], metavar="LEVEL=FILE",
                        help="spare cells that a later stepping's change took, one name a line; they count as "
                             "ordinary cells (needed for every level of B0)")
    common.stepping_argument(parser)
    args = parser.parse_args()

    def body():
        levels = args.level or list(common.LEVELS)
        if args.definition and len(levels) != 1:
            raise common.CheckFailure("--def needs exactly one --level")
        taken_lists = dict(item.split("=", 1) for item in args.taken)
        failures = []
        for level in levels:
            definition, lefs = common.stage_layout(args.build, level, args.stage) if not args.definition \
                else (common.need(args.definition, "layout"), [common.tech_lef()] + common.cell_lefs()
                      + common.macro_lefs(args.build))

            # Leave the spares that the change took out of the pool
            # They are the change's logic now, so they count as cells that need a spare in reach.
            if args.stepping != "A0" and level not in taken_lists:
                raise common.CheckFailure(f"{args.stepping} {level} has no list of the spare cells that its change "
                                          f"took")
            taken = []
            if level in taken_lists:
                with open(common.need(taken_lists[level], "list of taken spares")) as handle:
                    taken = sorted({line.strip() for line in handle if line.strip()})
                print(f"spares: {args.stepping} {level}: {len(taken)} spare cells taken by the change, counted as "
                      f"ordinary cells{': ' + ', '.join(taken) if taken else ''}", flush=True)
            failures += check_level(level, definition, lefs, frozenset(taken), args.stepping == "A0")
        return "; ".join(failures) or None

    common.guarded(NAME, body, args.stepping)


if __name__ == "__main__":
    main()
