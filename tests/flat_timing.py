#!/usr/bin/env python3
"""Flat timing across the replicas and the top"""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402

NAME = "flat_timing"
INSERTION_LIMIT = 600.0
SKEW_LIMIT = 100.0
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
TREE_STAGES = re.compile(r"^[4-6]_")
CLOCK_LAYERS = {"lpm_replica": "M5", "elgafar_lpm": "M6"}
HERE = os.path.dirname(os.path.abspath(__file__))
QUIET_SECONDS = 60
LEVEL_OF = {"replica": "lpm_replica", "top": "elgafar_lpm"}


def corner_libraries(corner):
    """List every flavor's cells at a corner, then the SRAMs, which have a typical view only"""
    folder = os.path.join(common.platform_dir(), "lib", "NLDM")
    files = []
    for flavor in common.FLAVORS:
        for part, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"),
                           ("SEQ", "220123")):
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{part}_{flavor}VT_{corner}_nldm_{date}.lib*"))
            if len(found) != 1:
                raise common.CheckFailure(f"found {len(found)} {part} {flavor}VT {corner} libraries in {folder}")
            files += found
    srams = sorted(glob.glob(os.path.join(folder, "fakeram*.lib")))
    if not srams:
        raise common.CheckFailure(f"no SRAM library in {folder}")
    return files + srams


def find_spef(build, level, stage, corner, given):
    """Find a level's SPEF for a corner; a missing one fails the check"""
    key = f"{level}:{corner}"
    if key in given:
        return common.need(given[key], f"{level} {corner} SPEF")
    folder = os.path.join(build, level)
    found = [path for path in glob.glob(os.path.join(folder, f"{stage}*.spef"))
             if re.search(rf"(^|[_.\-]){corner}([_.\-]|$)", os.path.basename(path)[len(stage):-5], re.IGNORECASE)]
    if len(found) == 1:
        return found[0]
    if len(found) > 1:
        raise common.CheckFailure(f"several {corner} SPEF files for {level} {stage}: {', '.join(found)}")
    plain = os.path.join(folder, f"{stage}.spef")
    if os.path.isfile(plain):
        return plain
    raise common.CheckFailure(f"no SPEF of {level} {stage} for {corner} in {folder}")


def spef_writer(path):
    """Give the program, version and date that a SPEF header names"""
    fields = {}
    with open(path, errors="replace") as handle:
        for _, line in zip(range(40), handle):
            match = re.match(r'^\*(PROGRAM|VERSION|DATE)\s+"(.*)"', line)
            if match:
                fields[match.group(1)] = match.group(2).strip()
    if not fields.get("PROGRAM"):
        return "a writer that its header does not name"
    version = fields.get("VERSION", "")
    program = fields["PROGRAM"]
    writer = version[version.index(program):] if program in version else f"{program} {version}".strip()
    return f"{writer}, {fields['DATE']}" if fields.get("DATE") else f"{writer}, undated"


def estimate(build, level, stage, work, timeout):
    """Write a placement estimate of a level's parasitics as SPEF"""
    definition, lefs = common.stage_layout(build, level, stage)
    spef = os.path.join(work, f"{level}_{stage}_estimate.spef")
    if os.path.isfile(spef) and os.path.getmtime(spef) >= os.path.getmtime(definition):
        return spef
    env = dict(os.environ)
    env.update(CHECK_TECH_LEF=lefs[0], CHECK_CELL_LEFS=" ".join(common.cell_lefs()),
               CHECK_MACRO_LEFS=" ".join(common.macro_lefs(build)), CHECK_DEF=definition, CHECK_SPEF=spef,
               CHECK_LIBS=" ".join(corner_libraries("SS")),
               CHECK_SETRC=common.need(os.path.join(common.platform_dir(), "setRC.tcl"), "layer RC script"),
               CHECK_SDC=os.path.join("flow", "sdc", f"{level}_func.sdc"),
               CHECK_CLOCK_LAYER=CLOCK_LAYERS[level])
    script = os.path.join(HERE, "estimate_spef.tcl")
    common.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
               os.path.join(work, f"{level}_{stage}_estimate.log"), timeout, env=env, cwd=os.path.join(HERE, ".."))
    return common.need(spef, "estimated SPEF")


def snapshot(inputs, work, timeout):
    """Copy the inputs once none has been written for a minute, so that every session reads one version"""
    folder = os.path.join(work, "inputs")
    os.makedirs(folder, exist_ok=True)
    deadline = time.time() + timeout
    while True:
        stamps = {key: os.path.getmtime(path) for key, path in inputs.items()}
        if time.time() - max(stamps.values()) >= QUIET_SECONDS:
            copies = {}
            for key, path in inputs.items():
                copies[key] = os.path.join(folder, f"{key}{os.path.splitext(path)[1]}")
                shutil.copyfile(path, copies[key])
            if all(os.path.getmtime(path) == stamps[key] for key, path in inputs.items()):
                newest = time.strftime("%H:%M:%S", time.localtime(max(stamps.values())))
                print(f"flat: copied the inputs, the newest written at {newest}", flush=True)
                return copies
        if time.time() > deadline:
            raise common.CheckFailure("the inputs kept changing, so no consistent copy was taken")
        print("flat: waiting for the inputs to stay unchanged", flush=True)
        time.sleep(QUIET_SECONDS / 2)


def session(mode, corner, inputs, work, tree, timeout, root):
    """Time one mode at one corner in its own session and read its figures"""
    log = os.path.join(work, f"{mode}_{corner}.log")
    env = dict(os.environ)
    env.update(CHECK_LIBS=" ".join(corner_libraries(corner)),
               CHECK_REPLICA_NETLIST=inputs["replica_netlist"], CHECK_TOP_NETLIST=inputs["top_netlist"],
               CHECK_REPLICA_SPEF=inputs[f"replica_{corner}"], CHECK_TOP_SPEF=inputs[f"top_{corner}"],
               CHECK_SDC=os.path.join("flow", "sdc", f"elgafar_lpm_{mode}.sdc"), CHECK_TREE=str(int(tree)),
               CHECK_CLOCKS=str(int(mode == "func" and corner == "SS")))
    common.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "flat_timing.tcl")],
               log, timeout, env=env, cwd=root)
    figures = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("flat: ") and mode == "func" and corner == "SS":
                print(line.rstrip(), flush=True)
            match = re.match(r"^FIGURE (\w+) (-?[0-9.]+(?:e[-+]?\d+)?)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    names = ["unannotated", "setup_ps", "hold_ps"]
    if mode == "func" and corner == "SS":
        names += ["sinks", "insertion_ps", "skew_ps", "entry_spread_ps"]
    for name in names:
        if name not in figures:
            raise common.CheckFailure(f"the {mode} {corner} session gave no {name} (log {log})")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--replica-stage", help="stage of the replica (default: --stage)")
    parser.add_argument("--build", default="build")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=PATH",
                        help="a SPEF instead of the stage's")
    parser.add_argument("--estimate", action="store_true",
                        help="time on placement estimates written from the stages' DEF, not on extracted SPEF")
    parser.add_argument("--work", help="folder for the sessions (default build/checks/flat_STAGE)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    common.stepping_argument(parser)
    args = parser.parse_args()

    def body():
        root = os.path.abspath(os.path.join(HERE, ".."))
        build = os.path.abspath(args.build)
        replica_stage = args.replica_stage or args.stage
        work = os.path.abspath(args.work or os.path.join(build, "checks", f"flat_{args.stage}"))
        os.makedirs(work, exist_ok=True)
        given = dict(item.split("=", 1) for item in args.spef)

        # Find netlists and parasitics of both levels
        inputs = {
            "replica_netlist": os.path.abspath(common.stage_netlist(build, "lpm_replica", replica_stage, work)),
            "top_netlist": os.path.abspath(common.stage_netlist(build, "elgafar_lpm", args.stage, work)),
        }
        for corner in CORNERS:
            for level, key, stage in (("lpm_replica", "replica", replica_stage), ("elgafar_lpm", "top", args.stage)):
                if args.estimate:
                    inputs[f"{key}_{corner}"] = estimate(build, level, stage, work, args.timeout)
                else:
                    inputs[f"{key}_{corner}"] = os.path.abspath(find_spef(build, level, stage, corner, given))
        print(f"flat: {args.stepping} layouts from {build}", flush=True)
        for key, path in inputs.items():
            print(f"flat: {key} {path}", flush=True)

        # Name where each SPEF comes from
        for key in sorted(key for key in inputs if not key.endswith("_netlist")):
            level, corner = key.rsplit("_", 1)
            stage = replica_stage if level == "replica" else args.stage
            origin = "placement estimate" if args.estimate else \
                "given on the command line" if f"{LEVEL_OF[level]}:{corner}" in given else f"the {stage} stage's"
            print(f"flat: {level} {corner} parasitics: {origin}, written by {spef_writer(inputs[key])}", flush=True)
        tree = bool(TREE_STAGES.match(args.stage)) and bool(TREE_STAGES.match(replica_stage))
        print(f"flat: clocks {'propagated through the built tree' if tree else 'ideal, no tree yet'}", flush=True)

        # Time every mode at both corners, one session each, on a copy of the inputs
        # A level's flow may write its files again meanwhile.
        inputs = snapshot(inputs, work, args.timeout)
        failures = []
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            for mode in MODES:
                for corner in CORNERS:
                    jobs[(mode, corner)] = pool.submit(session, mode, corner, inputs, work, tree, args.timeout, root)
        results = {}
        for (mode, corner), job in jobs.items():
            try:
                results[(mode, corner)] = job.result()
            except common.CheckFailure as error:
                failures.append(str(error))
        for (mode, corner), figures in sorted(results.items()):
            if figures["unannotated"]:
                failures.append(f"{figures['unannotated']:.0f} loaded nets have no parasitics in {mode} at {corner}")
            print(f"flat: {mode} {corner}: worst setup {figures['setup_ps']:.1f} ps, "
                  f"worst hold {figures['hold_ps']:.1f} ps, {figures['unannotated']:.0f} loaded nets "
                  f"without parasitics", flush=True)
            for kind in ("setup", "hold"):
                if figures[f"{kind}_ps"] < 0:
                    failures.append(f"{kind} {figures[f'{kind}_ps']:.1f} ps in {mode} at {corner}")

        # Hold the tree to its insertion and skew budgets
        clock = results.get(("func", "SS"))
        if clock:
            print(f"flat: func SS clock over {clock['sinks']:.0f} sinks: insertion {clock['insertion_ps']:.1f} ps "
                  f"(limit {INSERTION_LIMIT:.0f}), skew {clock['skew_ps']:.1f} ps (limit {SKEW_LIMIT:.0f})", flush=True)
            print(f"flat: func SS clock entries of the replicas within {clock['entry_spread_ps']:.1f} ps", flush=True)
            if not tree:
                failures.append(f"no clock tree at {args.stage}, so insertion and skew are not measured")
            else:
                if clock["insertion_ps"] > INSERTION_LIMIT:
                    failures.append(f"insertion {clock['insertion_ps']:.1f} ps")
                if clock["skew_ps"] > SKEW_LIMIT:
                    failures.append(f"skew {clock['skew_ps']:.1f} ps")
        return "; ".join(failures) or None

    common.guarded(NAME, body, args.stepping)


if __name__ == "__main__":
    main()
