#!/usr/bin/env python3
"""Hold buffers of the top by cause"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import layout  # noqa: E402

NAME = "hold_buffers"
HOLD = r"^hold\d+$"
BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNCHRONIZER = re.compile(r"(_sync\.capture|_reset_\w+\.held)")
APB_OUTPUT = re.compile(r"^(prdata|pready|pslverr|irq)")


def cause(kinds):
    """Name the cause of a hold buffer from the endpoints that it reaches
    A buffer on a path from one clock into the other's register counts as a crossing's, whatever else it feeds, and
    one that feeds scan inputs alone counts as a scan hop's."""
    if kinds & {"crossing", "synchronizer"}:
        return "crossing"
    if all(kind.startswith(("scan input", "output port, scan")) for kind in kinds):
        return "scan hop"
    if any(kind.endswith("pclk") and not kind.startswith("scan input") for kind in kinds):
        return "pclk path"
    return "clk_core path"


def port_clock(port):
    """Give the clock of an output port by its name"""
    if APB_OUTPUT.match(port):
        return "pclk"
    return "scan" if port.startswith("scan_out") else "clk_core"


class Netlist(layout.Connections):
    """Connections of a layout, with the clocks that start paths into each net"""

    def __init__(self, design, masters):
        super().__init__(design, masters)
        self.domains = {}

    def is_register(self, inst):
        master = self.master(inst)
        return "CLK" in master.directions and not CLOCK_GATE.match(master.name)

    def driver(self, net):
        drivers = self.drivers(net)
        return drivers[0] if len(drivers) == 1 else None

    def clock_port(self, inst):
        """Follow a register's clock back through the tree to its port"""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = self.ports(net)
            if ports:
                return ports[0]
            source = self.driver(net)
            if source is None:
                return None
            cell = self.master(source[0]).name
            through = "A" if BUFFER.match(cell) else "CLK" if CLOCK_GATE.match(cell) else None
            if through is None:
                return None
            net = self.net_of.get((source[0], through))
        return None

    def start_domains(self, net):
        """Give the clocks of the registers that start the paths into a net"""
        if net in self.domains:
            return self.domains[net]
        self.domains[net] = set()
        found = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            source = self.driver(current)
            if source is None:
                continue
            inst = source[0]
            if self.master(inst).is_block:
                found.add("clk_core")
            elif self.is_register(inst):
                found.add(self.clock_port(inst) or "unclocked")
            else:
                for pin, direction in self.master(inst).directions.items():
                    upstream = self.net_of.get((inst, pin))
                    if direction == "INPUT" and upstream and upstream not in seen:
                        seen.add(upstream)
                        stack.append(upstream)
        self.domains[net] = found
        return found

    def endpoint_kind(self, inst, pin, sources):
        """Name the kind of timing endpoint that a pin is, for paths that start on the given clocks"""
        if inst == "PIN":
            return f"output port, {port_clock(pin)}"
        master = self.master(inst)
        if master.is_block:
            return "replica pin"
        if CLOCK_GATE.match(master.name):
            return f"clock gate enable, {self.clock_port(inst)}" if pin == "ENA" else "other"
        if not self.is_register(inst):
            return None
        clock = self.clock_port(inst)
        if pin == "SI":
            return f"scan input, {clock}"
        if pin != "D":
            return "other"
        if sources - {clock}:
            return "synchronizer" if SYNCHRONIZER.search(inst.replace("\\", "")) else "crossing"
        return f"register, {clock}"

    def endpoints(self, net, sources):
        """Follow a net forward through hold buffers and other cells to the endpoints that it reaches"""
        found = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for inst, pin in self.design.nets.get(current, []):
                if inst != "PIN" and self.direction(inst, pin) != "INPUT":
                    continue
                kind = self.endpoint_kind(inst, pin, sources)
                if kind is not None:
                    found.add(kind)
                    continue
                for output, direction in self.master(inst).directions.items():
                    downstream = self.net_of.get((inst, output))
                    if direction == "OUTPUT" and downstream and downstream not in seen:
                        seen.add(downstream)
                        stack.append(downstream)
        return found


def count(definition, lefs, pattern):
    masters, design = common.read_layout(definition, lefs, "hold")
    netlist = Netlist(design, masters)
    holds = sorted(name for name in design.components if re.match(pattern, name))
    if not holds:
        raise common.CheckFailure(f"no cell matches {pattern}")
    print(f"hold: {len(holds)} cells match {pattern}", flush=True)

    # Classify each hold buffer by the endpoints that its output reaches
    by_kind = collections.Counter()
    by_master = collections.Counter()
    open_ends = []
    for done, name in enumerate(holds, 1):
        pins = netlist.master(name).directions
        inputs = [netlist.net_of.get((name, pin)) for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [netlist.net_of.get((name, pin)) for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1 or None in inputs + outputs:
            raise common.CheckFailure(f"{name} ({design.components[name].master}) is not a connected buffer")
        kinds = netlist.endpoints(outputs[0], netlist.start_domains(inputs[0]))
        if not kinds:
            open_ends.append(name)
            continue
        by_kind[" + ".join(sorted(kinds))] += 1
        by_master[design.components[name].master] += 1
        if done % 2000 == 0:
            print(f"hold: {done} of {len(holds)} classified", flush=True)
    return holds, by_kind, by_master, open_ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--def", dest="definition", help="layout instead of the stage's")
    parser.add_argument("--pattern", default=HOLD, help="names of the repair's hold cells")
    args = parser.parse_args()

    def body():
        definition, lefs = common.stage_layout(args.build, "elgafar_lpm", args.stage)
        if args.definition:
            definition = common.need(args.definition, "layout")
        holds, by_kind, by_master, open_ends = count(definition, lefs, args.pattern)

        # Print the counts by endpoint kind and by cause
        causes = collections.Counter()
        print(f"hold: {'cells':>7s}  {'cause':20s} endpoint kinds")
        for kinds, number in by_kind.most_common():
            causes[cause(set(kinds.split(" + ")))] += number
            print(f"hold: {number:7d}  {cause(set(kinds.split(' + '))):20s} {kinds}")
        for name in ("scan hop", "crossing", "pclk path", "clk_core path"):
            print(f"hold: cause {name}: {causes[name]} cells")
        print("hold: cells " + ", ".join(f"{master} {number}" for master, number in sorted(by_master.items())))
        print(f"hold: {len(holds)} hold cells, {len(open_ends)} reach no endpoint", flush=True)
        if open_ends:
            return f"{len(open_ends)} hold cells reach no endpoint, such as {open_ends[0]}"
        return None

    common.guarded(NAME, body)


if __name__ == "__main__":
    main()
