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
APB_INPUT = re.compile(r"^(paddr|psel|penable|pwrite|pwdata)")
APB_OUTPUT = re.compile(r"^(prdata|pready|pslverr|irq)")
KEY_PIN = re.compile(r"^key_")
DECLARED = re.compile(r"^\s*(COMPONENTS|NETS)\s+(\d+)\s*;")
CAUSES = ("pclk loop", "pclk one-way", "APB port", "key input", "clk_core port or register", "scan hop", "crossing")


def port_clock(port):
    """Give the clock of an output port by its name"""
    if APB_OUTPUT.match(port):
        return "pclk"
    return "scan" if port.startswith("scan_out") else "clk_core"


def check_parsed(definition, design):
    """Fail on a DEF whose components or nets were not all read"""
    declared = {}
    with open(definition) as handle:
        for line in handle:
            match = DECLARED.match(line)
            if match:
                declared[match.group(1)] = int(match.group(2))
    read = {"COMPONENTS": len(design.components), "NETS": len(design.nets)}
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise common.CheckFailure(f"{definition} declares no {section}")
        if declared[section] != read[section]:
            raise common.CheckFailure(f"{definition} declares {declared[section]} {section.lower()}, "
                                      f"{read[section]} were read")
    empty = [net for net, pins in design.nets.items() if not pins]
    if empty:
        raise common.CheckFailure(f"{len(empty)} nets have no connection that could be read, such as {empty[0]}")


class Netlist(layout.Connections):
    """Connections of a layout, with the registers and ports that start and end paths through each net"""

    def __init__(self, design, masters):
        super().__init__(design, masters)
        self.starts = {}
        self.ends = {}
        self.clocks = {}

    def is_register(self, inst):
        master = self.master(inst)
        return "CLK" in master.directions and not CLOCK_GATE.match(master.name)

    def driver(self, net):
        drivers = self.drivers(net)
        return drivers[0] if len(drivers) == 1 else None

    def clock_port(self, inst):
        """Follow a register's clock back through the tree to its port"""
        if inst in self.clocks:
            return self.clocks[inst]
        net = self.net_of.get((inst, "CLK"))
        found = None
        for _ in range(64):
            if net is None:
                break
            ports = self.ports(net)
            if ports:
                found = ports[0]
                break
            source = self.driver(net)
            if source is None:
                break
            cell = self.master(source[0]).name
            through = "A" if BUFFER.match(cell) else "CLK" if CLOCK_GATE.match(cell) else None
            if through is None:
                break
            net = self.net_of.get((source[0], through))
        if found is None:
            raise common.CheckFailure(f"the clock of {inst} leads to no clock port")
        self.clocks[inst] = found
        return found

    def launches(self, net):
        """Give the registers, replicas and input ports that start the paths into a net"""
        if net in self.starts:
            return self.starts[net]
        found = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            if current in self.starts and current != net:
                found |= self.starts[current]
                continue
            found |= {("port", port) for port in self.ports(current)}
            source = self.driver(current)
            if source is None:
                continue
            inst = source[0]
            if self.master(inst).is_block:
                found.add(("replica", inst))
            elif self.is_register(inst) or CLOCK_GATE.match(self.master(inst).name):
                if self.is_register(inst):
                    found.add(("register", inst))
            else:
                for pin, direction in self.master(inst).directions.items():
                    upstream = self.net_of.get((inst, pin))
                    if direction == "INPUT" and upstream and upstream not in seen:
                        seen.add(upstream)
                        stack.append(upstream)
        self.starts[net] = frozenset(found)
        return self.starts[net]

    def start_clock(self, start):
        kind, name = start
        if kind == "register":
            return self.clock_port(name)
        if kind == "replica":
            return "clk_core"
        if APB_INPUT.match(name) or name == "scan_in[5]":
            return "pclk"
        return "clk_core" if name.startswith(("key", "scan_in")) else "unclocked"

    def captures(self, net):
        """Follow a net forward through buffers and logic to the timing endpoints that it reaches"""
        if net in self.ends:
            return self.ends[net]
        found = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    found.add((inst, pin))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                master = self.master(inst)
                if master.is_block or self.is_register(inst) or CLOCK_GATE.match(master.name):
                    found.add((inst, pin))
                    continue
                for output, direction in master.directions.items():
                    downstream = self.net_of.get((inst, output))
                    if direction == "OUTPUT" and downstream and downstream not in seen:
                        seen.add(downstream)
                        stack.append(downstream)
        self.ends[net] = frozenset(found)
        return self.ends[net]

    def endpoint_kind(self, inst, pin, sources):
        """Name the kind of timing endpoint that a pin is, for paths that start on the given clocks"""
        if inst == "PIN":
            return f"output port, {port_clock(pin)}"
        master = self.master(inst)
        if master.is_block:
            return "replica key pin" if KEY_PIN.match(pin) else "replica pin"
        if CLOCK_GATE.match(master.name):
            return f"clock gate enable, {self.clock_port(inst)}" if pin == "ENA" else "other"
        clock = self.clock_port(inst)
        if pin == "SI":
            return f"scan input, {clock}"
        if pin != "D":
            return "other"
        if sources - {clock, "unclocked"}:
            return "synchronizer" if SYNCHRONIZER.search(inst.replace("\\", "")) else "crossing"
        return f"register, {clock}"

    def outputs(self, inst):
        return [self.net_of[(inst, pin)] for pin, direction in self.master(inst).directions.items()
                if direction == "OUTPUT" and (inst, pin) in self.net_of]


def components(graph):
    """Number the strongly connected components of a register graph"""
    index = {}
    low = {}
    component = {}
    stack = []
    on_stack = set()
    counter = 0
    for root in graph:
        if root in index:
            continue
        work = [(root, iter(graph[root]))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, edges = work[-1]
            advanced = False
            for target in edges:
                if target not in index:
                    index[target] = low[target] = counter
                    counter += 1
                    stack.append(target)
                    on_stack.add(target)
                    work.append((target, iter(graph.get(target, ()))))
                    advanced = True
                    break
                if target in on_stack:
                    low[node] = min(low[node], index[target])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component[member] = node
                    if member == node:
                        break
    return component


def register_graph(netlist, clock):
    """Join each register of a clock to the registers of that clock whose D pins it reaches"""
    registers = [inst for inst in netlist.design.components
                 if not netlist.master(inst).is_block and netlist.is_register(inst)
                 and netlist.net_of.get((inst, "CLK")) and netlist.clock_port(inst) == clock]
    graph = {}
    for register in registers:
        targets = set()
        for net in netlist.outputs(register):
            for inst, pin in netlist.captures(net):
                if inst != "PIN" and pin == "D" and netlist.is_register(inst) and netlist.clock_port(inst) == clock:
                    targets.add(inst)
        graph[register] = targets
    return graph


class Causes:
    """Name the cause of each hold cell from the paths that pass it"""

    def __init__(self, netlist, clock="pclk"):
        self.netlist = netlist
        self.graph = register_graph(netlist, clock)
        self.component = components(self.graph)
        sizes = collections.Counter(self.component.values())
        self.looped = {register for register, root in self.component.items()
                       if sizes[root] > 1 or register in self.graph[register]}
        print(f"hold: {len(self.graph)} pclk registers, {sum(len(targets) for targets in self.graph.values())} "
              f"register paths, {len(self.looped)} registers on loops in "
              f"{len({self.component[register] for register in self.looped})} components", flush=True)

    def in_loop(self, launch, capture):
        return launch == capture or (launch in self.component and self.component.get(capture) == self.component[launch])

    def cause(self, launches, captures, kinds):
        """Give the cause of a hold cell; the first rule that holds wins
        A crossing's leg counts as a crossing's whatever else it feeds, a cell that reaches scan inputs alone counts
        as a scan hop's, and a cell on a loop stays a loop's even where a port path shares it."""
        if kinds & {"crossing", "synchronizer"}:
            return "crossing"
        if all(kind.startswith(("scan input", "output port, scan")) for kind in kinds):
            return "scan hop"
        if "replica key pin" in kinds:
            return "key input"
        launching = {name for kind, name in launches if kind == "register" and name in self.graph}
        captured = {inst for inst, pin in captures if pin == "D" and inst in self.graph}
        if any(self.in_loop(launch, capture) for launch in launching for capture in captured):
            return "pclk loop"
        if any(kind == "port" and APB_INPUT.match(name) for kind, name in launches) or \
                any(inst == "PIN" and APB_OUTPUT.match(pin) for inst, pin in captures):
            return "APB port"
        if any(kind.endswith("pclk") and not kind.startswith("scan input") for kind in kinds):
            return "pclk one-way"
        return "clk_core port or register"


def port_registers(netlist, graph):
    """List the pclk registers that an APB input reaches or that reach an APB output"""
    found = set()
    for port, net in netlist.design.pins.items():
        if APB_INPUT.match(port):
            found |= {inst for inst, pin in netlist.captures(net) if inst in graph}
    for register in graph:
        for net in netlist.outputs(register):
            if any(inst == "PIN" and APB_OUTPUT.match(pin) for inst, pin in netlist.captures(net)):
                found.add(register)
    return found


def count(definition, lefs, pattern):
    masters, design = common.read_layout(definition, lefs, "hold")
    check_parsed(definition, design)
    netlist = Netlist(design, masters)
    holds = sorted(name for name in design.components if re.match(pattern, name))
    if not holds:
        raise common.CheckFailure(f"no cell matches {pattern}")
    print(f"hold: {len(holds)} cells match {pattern}", flush=True)
    causes = Causes(netlist)

    # Classify each hold cell by the paths that pass it
    by_kind = collections.Counter()
    by_cause = collections.Counter()
    by_master = collections.Counter()
    one_way = collections.defaultdict(set)
    open_ends = []
    for done, name in enumerate(holds, 1):
        pins = netlist.master(name).directions
        inputs = [netlist.net_of.get((name, pin)) for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [netlist.net_of.get((name, pin)) for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1 or None in inputs + outputs:
            raise common.CheckFailure(f"{name} ({design.components[name].master}) is not a connected buffer")
        launches = netlist.launches(inputs[0])
        captures = netlist.captures(outputs[0])
        sources = {netlist.start_clock(start) for start in launches}
        kinds = {kind for kind in (netlist.endpoint_kind(inst, pin, sources) for inst, pin in captures) if kind}
        if not kinds:
            open_ends.append(name)
            continue
        reason = causes.cause(launches, captures, kinds)
        by_kind[(reason, " + ".join(sorted(kinds)))] += 1
        by_cause[reason] += 1
        by_master[design.components[name].master] += 1
        if reason == "pclk one-way":
            for kind, launch in launches:
                if kind == "register":
                    one_way[launch] |= {inst for inst, pin in captures if pin == "D" and inst in causes.graph}
        if done % 1000 == 0:
            print(f"hold: {done} of {len(holds)} classified", flush=True)
    return holds, by_kind, by_cause, by_master, one_way, open_ends, causes, netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--def", dest="definition", help="layout instead of the stage's")
    parser.add_argument("--pattern", default=HOLD, help="names of the repair's hold cells")
    parser.add_argument("--launchers", help="file for the pclk registers that launch one-way paths alone")
    args = parser.parse_args()

    def body():
        definition, lefs = common.stage_layout(args.build, "elgafar_lpm", args.stage)
        if args.definition:
            definition = common.need(args.definition, "layout")
        holds, by_kind, by_cause, by_master, one_way, open_ends, causes, netlist = count(definition, lefs, args.pattern)

        # Print the counts by endpoint kind and by cause
        print(f"hold: {'cells':>7s}  {'cause':26s} endpoint kinds")
        for (reason, kinds), number in sorted(by_kind.items(), key=lambda item: (CAUSES.index(item[0][0]), -item[1])):
            print(f"hold: {number:7d}  {reason:26s} {kinds}")
        for name in CAUSES:
            print(f"hold: cause {name}: {by_cause[name]} cells")
        print("hold: cells " + ", ".join(f"{master} {number}" for master, number in sorted(by_master.items())))

        # Count the one-way paths and the registers that launch them alone
        pairs = sum(len(targets) for targets in one_way.values())
        on_ports = port_registers(netlist, causes.graph)
        launchers = sorted(register for register in one_way if register not in causes.looped and register not in on_ports)
        print(f"hold: {pairs} one-way pclk paths with hold cells, from {len(one_way)} registers, "
              f"{len(launchers)} of them on no loop and no APB port path", flush=True)
        if args.launchers:
            with open(args.launchers, "w") as handle:
                handle.write("".join(f"{register}\n" for register in launchers))
            print(f"hold: wrote {args.launchers}")
        print(f"hold: {len(holds)} hold cells, {len(open_ends)} reach no endpoint", flush=True)
        if open_ends:
            return f"{len(open_ends)} hold cells reach no endpoint, such as {open_ends[0]}"
        return None

    common.guarded(NAME, body)


if __name__ == "__main__":
    main()
