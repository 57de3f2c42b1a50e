"""Shared parts of the design checks"""

import glob
import os
import subprocess
import sys

import layout

LEVELS = ("lpm_replica", "elgafar_lpm")
FLAVORS = ("R", "L", "SL")
STEPPINGS = ("A0", "B0")


class CheckFailure(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if not os.environ.get("FLOW_HOME"):
        raise CheckFailure("neither PLATFORM_DIR nor FLOW_HOME is set")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def need(path, what):
    if not path or not os.path.isfile(path):
        raise CheckFailure(f"{what} {path} is missing")
    return path


def tech_lef():
    return need(os.path.join(platform_dir(), "lef", "asap7_tech_1x_201209.lef"), "technology LEF")


def cell_lefs():
    return [need(os.path.join(platform_dir(), "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"), "cell LEF")
            for flavor in FLAVORS]


def macro_lefs(build):
    lefs = sorted(glob.glob(os.path.join(platform_dir(), "lef", "fakeram*.lef")))
    if not lefs:
        raise CheckFailure("no SRAM LEF in the platform")
    replica = os.path.join(build, "lpm_replica", "views", "lpm_replica.lef")
    return lefs + [need(replica, "replica abstract")]


def run(command, log, timeout, env=None, cwd=None):
    """Run a command into a log; a time-out or a non-zero exit is a failure"""
    print(f"run: {' '.join(command)} > {log}", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{command[0]} ran past {timeout} s (log {log})")
        except OSError as error:
            raise CheckFailure(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckFailure(f"{command[0]} exited with {result.returncode} (log {log})")


def stage_netlist(build, level, stage, work, timeout=600):
    """Find a stage's netlist, or write it from the stage's DEF"""
    written = os.path.join(build, level, f"{stage}.v")
    if os.path.isfile(written):
        return written
    definition = os.path.join(build, level, f"{stage}.def")
    if not os.path.isfile(definition):
        raise CheckFailure(f"{level} has neither {stage}.v nor {stage}.def")
    netlist = os.path.join(work, f"{level}_{stage}.v")
    if os.path.isfile(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(definition):
        return netlist
    env = dict(os.environ)
    env["CHECK_TECH_LEF"] = tech_lef()
    env["CHECK_CELL_LEFS"] = " ".join(cell_lefs())
    env["CHECK_MACRO_LEFS"] = " ".join(macro_lefs(build))
    env["CHECK_DEF"] = definition
    env["CHECK_NETLIST"] = netlist
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
        os.path.join(work, f"{level}_{stage}_netlist.log"), timeout, env=env)
    need(netlist, "written netlist")
    return netlist


def stepping_argument(parser):
    parser.add_argument("--stepping", choices=STEPPINGS, default="A0",
                        help="stepping that the inputs belong to, named in the output")


def finish(name, reason=None, stepping=None):
    """Print the closing line, with the stepping that was checked, and exit"""
    checked = f"CHECK {name} {'FAIL' if reason else 'PASS'}{f' on {stepping}' if stepping else ''}"
    if reason:
        print(f"{checked}: {reason}", flush=True)
        sys.exit(1)
    print(checked, flush=True)
    sys.exit(0)


def guarded(name, body, stepping=None):
    """Run a check body; any error it raises ends as a failure"""
    if stepping:
        print(f"{name}: checking the {stepping} stepping", flush=True)
    try:
        reason = body()
    except CheckFailure as error:
        reason = str(error)
    except Exception as error:
        reason = f"{type(error).__name__}: {error}"
    finish(name, reason, stepping)


def read_layout(definition, lefs, tag):
    """Read a layout with its nets, and the LEF of every cell in it"""
    masters, _ = layout.read_lefs(lefs)
    print(f"{tag}: reading {definition}", flush=True)
    design = layout.read_def(definition)
    for component in design.components.values():
        if component.master not in masters:
            raise CheckFailure(f"{component.name} ({component.master}) has no LEF")
    return masters, design


def stage_layout(build, level, stage):
    """Give a stage's DEF and the LEF files that it needs"""
    definition = need(os.path.join(build, level, f"{stage}.def"), f"{level} layout")
    return definition, [tech_lef()] + cell_lefs() + macro_lefs(build)
