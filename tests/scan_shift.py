#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import random
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import netlist as reader  # noqa: E402

NAME = "scan_shift"
BUFFER = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
KIT_FILES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class Tracer:
    """Follow scan chains through buffers, inverters, scan flops and hardened blocks"""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}

    def loads_of(self, module, net):
        if module.name not in self.loads:
            self.loads[module.name] = module.connections()
        return self.loads[module.name].get(module.net(net), [])

    def next_steps(self, module, net, parity=0, seen=None):
        """List where a chain goes from a net: a scan input, a block's scan input or the module's scan output"""
        seen = seen if seen is not None else set()
        net = module.net(net)
        if net in seen:
            return []
        seen.add(net)
        steps = []
        for name, bits in module.port_bits().items():
            if module.directions.get(name) == "output" and name == "scan_out":
                for bit in bits:
                    if module.net(bit) == net:
                        steps.append(("exit", bit, parity))
        for inst, pin in self.loads_of(module, net):
            if reader.is_output(inst, pin, self.modules):
                continue
            if SCAN_FLOP.match(inst.master) and pin == "SI":
                steps.append(("flop", inst, parity))
            elif inst.master in self.modules and pin.startswith("scan_in["):
                steps.append(("enter", (inst, pin), parity))
            elif BUFFER.match(inst.master) and pin == "A":
                output = inst.pins.get("Y")
                if output:
                    steps += self.next_steps(module, output, parity ^ inst.master.startswith("INV"), seen)
        return steps

    def follow(self, module, net, path, flops):
        """Walk one chain from a net to the module's scan output; give the output bit and the inversion"""
        parity = 0
        visited = set()
        while True:
            steps = self.next_steps(module, net)
            if not steps:
                raise common.CheckFailure(f"the chain stops at net {net} in {path or module.name} "
                                          f"after {len(flops)} flops")
            if len(steps) > 1:
                names = ", ".join(str(step[1]) for step in steps[:4])
                raise common.CheckFailure(f"the chain forks at net {net} in {path or module.name}: {names}")
            kind, where, inversion = steps[0]
            parity ^= inversion
            if kind == "exit":
                return where, parity
            if kind == "flop":
                if where.name in visited:
                    raise common.CheckFailure(f"the chain meets {where.name} twice")
                visited.add(where.name)
                flops.append(f"{path}/{where.name}" if path else where.name)
                parity ^= 1
                net = where.pins.get("QN")
                if net is None:
                    raise common.CheckFailure(f"scan flop {where.name} has no QN net")
                continue
            inst, pin = where
            child = self.modules[inst.master]
            inner = f"{path}/{inst.name}" if path else inst.name
            bit, inner_parity = self.follow(child, pin, inner, flops)
            parity ^= inner_parity
            net = inst.pins.get(bit)
            if net is None:
                raise common.CheckFailure(f"{inner} has no net on {bit}")

    def chain(self, top, index):
        module = self.modules[top]
        flops = []
        start = f"scan_in[{index}]"
        if start not in module.bits("scan_in"):
            raise common.CheckFailure(f"{top} has no port {start}")
        end, parity = self.follow(module, start, "", flops)
        if end != f"scan_out[{index}]":
            raise common.CheckFailure(f"chain {index} ends at {end}, not at scan_out[{index}]")
        return flops, parity


def cell_models(work, masters):
    """Copy the kit's cell models once for each flavor that the netlists use"""
    stdcell = os.path.join(common.platform_dir(), "verilog", "stdcell")
    sources = []
    for part in KIT_FILES:
        found = glob.glob(os.path.join(stdcell, f"asap7sc7p5t_{part}_RVT_TT_*.v"))
        if len(found) != 1:
            raise common.CheckFailure(f"no single {part} cell model in {stdcell}")
        sources.append(found[0])
    sources.append(common.need(os.path.join(stdcell, "empty.v"), "physical cell model"))
    flavors = {"R"} | {match.group(1) for master in masters
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match}
    files = []
    for flavor in sorted(flavors, key=lambda name: name != "R"):
        for source in sources:
            if flavor == "R" and "_SEQ_" not in source:
                files.append(source)
                continue
            with open(source) as handle:
                text = handle.read()

            # Delay the flop and latch outputs by 10 ps
            # Without it a flop behind a clock gate or buffer takes its edge a delta later than its
            # neighbour and sees the neighbour's new output, so the zero-delay chain shifts through.
            if "_SEQ_" in source:
                text, delayed = re.subn(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", text)
                if not delayed:
                    raise common.CheckFailure(f"no flop output found in {source}")

            # Rename the cells, and drop the primitives, which the RVT files already define
            if flavor != "R":
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.DOTALL)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            target = os.path.join(work, f"{os.path.basename(source)[:-2]}_{flavor}.v")
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files


def harness(path, top, module, chains, cycles):
    """Write a testbench that shifts the stimulus in and records scan_out after every edge"""
    width = len(chains)
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", "",
             f"  localparam int CYCLES = {cycles};", "",
             "  logic clock = 1'b0;", f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
             f"  logic [{width - 1}:0] stimulus [CYCLES];", "  integer response;", ""]
    connections = []
    for name, bits in module.port_bits().items():
        direction = module.directions.get(name)
        if name in ("clk_core", "pclk"):
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode", "rst_core_n", "presetn"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {text}" for text in connections))
    lines += ["  );", "",
              "  // Shift with scan_en and test_mode high, one stimulus word an edge",
              "  initial begin",
              "    $readmemb(\"stimulus.mem\", stimulus);",
              "    response = $fopen(\"response.txt\", \"w\");",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      scan_in = stimulus[cycle];",
              "      #5 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "      $fwrite(response, \"%b\\n\", scan_out);",
              "      if (cycle % 1000 == 0)",
              "        $display(\"shift: cycle %0d\", cycle);",
              "    end",
              "    $fclose(response);",
              "    $display(\"shift: done after %0d cycles\", CYCLES);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def best_match(sent, seen, limit):
    """Find the delay and inversion that explain most of a chain's output"""
    best = (0, 0, 0)
    for delay in range(max(1, limit - 128), limit + 1):
        for inversion in (0, 1):
            agree = sum(1 for edge in range(delay, len(seen) + 1)
                        if seen[edge - 1] == sent[edge - delay] ^ inversion)
            total = len(seen) + 1 - delay
            if total > 0 and agree / total > best[2]:
                best = (delay, inversion, agree / total)
    return best


def read_and_trace(build, level, stage, replica_stage, netlist, replica_netlist, work):
    """Read a level's netlist, with the replica's inside the top, and trace its chains"""
    files = []
    if level == "elgafar_lpm":
        replica = replica_netlist or common.stage_netlist(build, "lpm_replica", replica_stage or stage, work)
        files.append(common.need(os.path.abspath(replica), "replica netlist"))
    top = netlist or common.stage_netlist(build, level, stage, work)
    files.append(common.need(os.path.abspath(top), "netlist"))
    modules = {}
    for path in files:
        print(f"shift: reading {path}", flush=True)
        modules.update(reader.read_file(path))
    if level not in modules:
        raise common.CheckFailure(f"no module {level} in {files[-1]}")
    module = modules[level]
    count = len(module.bits("scan_in"))
    if count != len(module.bits("scan_out")) or count == 0:
        raise common.CheckFailure(f"{level} has {count} scan inputs and {len(module.bits('scan_out'))} scan outputs")
    tracer = Tracer(modules)
    chains = [tracer.chain(level, index) for index in range(count)]
    for index, (flops, _) in enumerate(chains):
        if not flops:
            raise common.CheckFailure(f"chain {index} of {level} has no flop")
    return files, modules, module, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=common.LEVELS, required=True)
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--replica-stage", help="stage of the replica netlist inside the top (default: --stage)")
    parser.add_argument("--netlist", help="netlist of the level, instead of the stage's")
    parser.add_argument("--replica-netlist", help="replica netlist inside the top, instead of the stage's")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", help="folder for the simulation (default build/checks/scan_LEVEL_STAGE)")
    parser.add_argument("--extra", type=int, default=512, help="bits compared beyond the longest chain")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", help="command that simulates files.f with top scan_shift_tb in the work folder")
    parser.add_argument("--a0-build", help="A0 build folder, whose chains a later stepping must keep flop for flop")
    common.stepping_argument(parser)
    args = parser.parse_args()

    def body():
        work = os.path.abspath(args.work or os.path.join(args.build, "checks", f"scan_{args.level}_{args.stage}"))
        os.makedirs(work, exist_ok=True)

        # Read the netlists and trace every chain from its port
        print(f"shift: {args.stepping} {args.level} from {os.path.abspath(args.build)}", flush=True)
        files, modules, module, traced = read_and_trace(args.build, args.level, args.stage, args.replica_stage,
                                                        args.netlist, args.replica_netlist, work)
        count = len(traced)
        failures = []
        for index, (flops, parity) in enumerate(traced):
            blocks = {}
            for flop in flops:
                if "/" in flop:
                    blocks[flop.split("/")[0]] = blocks.get(flop.split("/")[0], 0) + 1
            through = ", ".join(f"{name} {number}" for name, number in blocks.items())
            print(f"shift: chain {index} has {len(flops)} flops"
                  f"{' (' + through + ')' if through else ''}, "
                  f"{'inverting' if parity else 'not inverting'}", flush=True)
        chains = [(len(flops), parity) for flops, parity in traced]
        on_chains = sum(length for length, _ in chains)
        scan_flops = sum(1 for inst in module.instances.values() if SCAN_FLOP.match(inst.master))
        scan_flops += sum(sum(1 for inner in modules[inst.master].instances.values() if SCAN_FLOP.match(inner.master))
                          for inst in module.instances.values() if inst.master in modules)
        print(f"shift: {on_chains} of {scan_flops} scan flops are on the chains", flush=True)
        if on_chains != scan_flops:
            failures.append(f"{scan_flops - on_chains} scan flops of {args.level} are on no chain")

        # Hold a later stepping to the A0 chains
        # A metal-only change keeps the scan flops and their stitching, so every chain must keep A0's flops,
        # length and inversion. The simulation below then shows that it shifts so.
        if args.a0_build:
            a0_work = os.path.join(work, "a0")
            os.makedirs(a0_work, exist_ok=True)
            print(f"shift: A0 {args.level} from {os.path.abspath(args.a0_build)}", flush=True)
            _, _, _, expected = read_and_trace(args.a0_build, args.level, args.stage, args.replica_stage,
                                               None, None, a0_work)
            if len(expected) != count:
                failures.append(f"{args.level} has {count} chains where A0 has {len(expected)}")
            for index, ((flops, parity), (a0_flops, a0_parity)) in enumerate(zip(traced, expected)):
                differences = []
                if len(flops) != len(a0_flops):
                    differences.append(f"{len(flops)} flops where A0 has {len(a0_flops)}")
                if parity != a0_parity:
                    differences.append("an inversion where A0 has none" if parity else "no inversion where A0 has one")
                missing = sorted(set(a0_flops) - set(flops))
                if missing:
                    differences.append(f"{len(missing)} of A0's flops missing (first {missing[0]})")
                if differences:
                    print(f"shift: chain {index} FAIL against A0: {'; '.join(differences)}", flush=True)
                    failures.append(f"chain {index} of {args.level} has {', '.join(differences)}")
                else:
                    print(f"shift: chain {index} keeps A0's {len(a0_flops)} flops, "
                          f"{'inverting' if parity else 'not inverting'}", flush=True)
        if failures:
            return "; ".join(failures)

        # Write the stimulus and the testbench
        cycles = max(length for length, _ in chains) + args.extra
        generator = random.Random(args.seed)
        sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
        with open(os.path.join(work, "stimulus.mem"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(sent[index][cycle]) for index in reversed(range(count))) + "\n")
        masters = {inst.master for each in modules.values() for inst in each.instances.values()}
        models = cell_models(work, masters)
        sram_models = sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "models",
                                                    "fakeram*.sv")))
        if not sram_models:
            raise common.CheckFailure("no SRAM model in tb/models")
        bench = os.path.join(work, "scan_shift_tb.sv")
        harness(bench, args.level, module, chains, cycles)

        # Build and run in Verilator, or in the simulator that the make include names
        sources = [bench] + files + models + [os.path.abspath(path) for path in sram_models]
        response_path = os.path.join(work, "response.txt")
        if os.path.exists(response_path):
            os.remove(response_path)
        if args.simulator:
            with open(os.path.join(work, "files.f"), "w") as handle:
                handle.write("\n".join(sources) + "\n")
            common.run(shlex.split(args.simulator), os.path.join(work, "sim.log"), args.timeout, cwd=work)
        else:
            command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/10ps",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--x-initial", "unique",
                       "--top-module", "scan_shift_tb", "-Mdir", os.path.join(work, "obj"), "-o", "scan_shift"]
            command += sources
            common.run(command, os.path.join(work, "build.log"), args.timeout)
            common.run([os.path.join(work, "obj", "scan_shift"), f"+verilator+seed+{args.seed}",
                        "+verilator+rand+reset+2"], os.path.join(work, "run.log"), args.timeout, cwd=work)

        # Compare what came out after each chain's length
        with open(common.need(response_path, "simulation response")) as handle:
            words = [line.strip() for line in handle if line.strip()]
        if len(words) != cycles or any(not re.fullmatch(f"[01xz]{{{count}}}", word) for word in words):
            raise common.CheckFailure(f"the response has {len(words)} readable words, not {cycles}")
        failures = []
        for index, (length, parity) in enumerate(chains):
            # Count an unknown bit as a wrong one; a four-state simulator shows X until the chain has filled
            seen = [int(word[count - 1 - index]) if word[count - 1 - index] in "01" else -1 for word in words]
            wrong = [edge for edge in range(length, cycles + 1)
                     if seen[edge - 1] != sent[index][edge - length] ^ parity]
            unknown = sum(1 for edge in wrong if seen[edge - 1] < 0)
            compared = cycles + 1 - length
            if wrong:
                delay, inversion, share = best_match(sent[index], seen, length + 64)
                print(f"shift: chain {index} FAIL: {len(wrong)} of {compared} bits differ ({unknown} unknown), "
                      f"first after edge "
                      f"{wrong[0]}; the output fits {delay} flops {'inverting' if inversion else 'not inverting'} "
                      f"best ({100 * share:.0f}% of bits)", flush=True)
                failures.append(str(index))
            else:
                print(f"shift: chain {index} PASS: {compared} bits out after {length} edges, "
                      f"{'inverted' if parity else 'as sent'}", flush=True)
        if failures:
            return f"chain {', '.join(failures)} of {args.level} {args.stage} shifts wrong bits"
        return None

    common.guarded(NAME, body, args.stepping)


if __name__ == "__main__":
    main()
