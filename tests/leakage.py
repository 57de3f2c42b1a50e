#!/usr/bin/env python3
"""Standard cell leakage at one corner"""

import argparse
import concurrent.futures
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_mix  # noqa: E402
import checks_common as common  # noqa: E402

NAME = "leakage"
CORNERS = {"SS": (100.0, 0.63), "TT": (25.0, 0.7)}
UNITS_NW = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6, "W": 1e9}
LEAKAGE_ATTRIBUTES = {"value", "when", "related_pg_pin"}
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(r"""\s*(?:
   (?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^()]*)\)\s*\{
  |(?P<close>\})
  |(?P<simple>[A-Za-z_][\w.]*)[ \t]*:[ \t]*(?P<value>"[^"]*"|[^;"{}\n]*?)[ \t]*(?:;|\n)
  |(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>(?:"[^"]*"|[^()";{}])*)\)\s*;
)""", re.X)


def read_liberty(path):
    """Give a Liberty file's nominal conditions, leakage unit and each cell's area and leakage
    A cell's leakage is the sum of its leakage_power groups without a when condition, one for each supply pin."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    # Keep the line count through comments and continued lines, for the error messages
    text = COMMENT.sub(lambda match: "\n" * match.group().count("\n"), text).replace("\\\n", "\n")

    def fail(position, problem):
        raise common.CheckFailure(f"{path} line {text.count(chr(10), 0, position) + 1}: {problem}")

    stack = []
    library = {}
    cells = {}
    end = 0
    for match in TOKEN.finditer(text):
        if match.start() != end:
            fail(end, f"unparsed text {text[end:end + 60].strip()!r}")
        end = match.end()
        if match.group("group"):
            kind = match.group("group")
            parent = stack[-1][0] if stack else None
            if kind == "leakage_power" and parent != "cell" or parent == "leakage_power":
                fail(match.start(), f"unparsed {kind} group inside {parent}")
            stack.append((kind, match.group("group_args").strip().strip('"'), {}, []))
        elif match.group("close"):
            if not stack:
                fail(match.start(), "a brace closes no group")
            kind, name, attributes, leakages = stack.pop()
            if kind == "leakage_power":
                if "value" not in attributes:
                    fail(match.start(), "a leakage_power group has no value")
                stack[-1][3].append(attributes)
            elif kind == "cell":
                if "cell_leakage_power" in attributes:
                    fail(match.start(), f"cell {name} gives cell_leakage_power, which is not read")
                defaults = [group for group in leakages if "when" not in group]
                supplies = [group.get("related_pg_pin") for group in defaults]
                if not defaults or len(set(supplies)) != len(supplies):
                    fail(match.start(), f"cell {name} has not one leakage_power group without when for each "
                                        f"supply pin ({len(defaults)} groups)")
                if "area" not in attributes:
                    fail(match.start(), f"cell {name} has no area")
                cells[name] = (float(attributes["area"]), sum(float(group["value"]) for group in defaults),
                               len(leakages) - len(defaults))
            elif kind == "library":
                library = attributes
        else:
            if not stack:
                fail(match.start(), "an attribute stands outside the library group")
            name = match.group("simple") or match.group("complex")
            if stack[-1][0] == "leakage_power" and name not in LEAKAGE_ATTRIBUTES:
                fail(match.start(), f"unparsed attribute {name} in a leakage_power group")
            value = match.group("value") if match.group("simple") else match.group("complex_args")
            stack[-1][2][name] = value.strip().strip('"')
    if stack or text[end:].strip():
        fail(end, "the file ends inside a group")

    # Scale to nW
    unit = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(pW|nW|uW|mW|W)", library.get("leakage_power_unit", ""))
    if not unit:
        raise common.CheckFailure(f"{path} has no leakage_power_unit")
    scale = float(unit.group(1)) * UNITS_NW[unit.group(2)]
    for key in ("nom_temperature", "nom_voltage"):
        if key not in library:
            raise common.CheckFailure(f"{path} has no {key}")
    cells = {name: (area, leakage * scale, states) for name, (area, leakage, states) in cells.items()}
    return path, float(library["nom_temperature"]), float(library["nom_voltage"]), cells


def read_libraries(paths, corner, threads):
    """Read the Liberty files of one corner side by side and hold them to its conditions"""
    temperature, voltage = CORNERS[corner]
    for path in paths:
        common.need(path, "Liberty file")
    views = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=threads) as pool:
        for path, nominal_temperature, nominal_voltage, cells in pool.map(read_liberty, paths):
            print(f"{NAME}: {os.path.basename(path)}: {len(cells)} cells at {nominal_temperature:g} C, "
                  f"{nominal_voltage:g} V", flush=True)
            if (nominal_temperature, nominal_voltage) != (temperature, voltage):
                raise common.CheckFailure(f"{path} is characterized at {nominal_temperature:g} C and "
                                          f"{nominal_voltage:g} V, not at {corner} ({temperature:g} C, {voltage:g} V)")
            for name, view in cells.items():
                if name in views:
                    raise common.CheckFailure(f"cell {name} is in {path} and in {views[name][0]}")
                views[name] = (path,) + view
    return views


def main():
    parser = argparse.ArgumentParser()
    cell_mix.layout_arguments(parser)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the corner's Liberty files of every flavor")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--limit-nw", action="append", default=[], metavar="LEVEL=VALUE",
                        help="fail where a level's standard cells leak more")
    args = cell_mix.parse_layout_arguments(parser)

    def body():
        limits = {level: float(value) for level, value in (item.split("=", 1) for item in args.limit_nw)}
        unknown = set(limits) - set(common.LEVELS)
        if unknown:
            raise common.CheckFailure(f"--limit-nw names no level {', '.join(sorted(unknown))}")
        temperature, voltage = CORNERS[args.corner]
        print(f"{NAME}: reading {len(args.liberty)} Liberty files at {args.corner}", flush=True)
        views = read_libraries(args.liberty, args.corner, args.threads)

        failures = []
        for level in args.levels:
            tag = f"{NAME}: {level}"
            masters, design, trees, roles, odd = cell_mix.read_level(args, level, NAME)

            # Find each standard cell's view
            blind = [(name, component.master) for name, component in design.components.items()
                     if roles[name] not in ("macro", "tap", "filler") and component.master not in views]
            if blind:
                raise common.CheckFailure(f"{len(blind)} {level} cells have no Liberty view at {args.corner}, such "
                                          f"as {cell_mix.plain(blind[0][0])} ({blind[0][1]})")

            # Add up the leakage by role and flavor
            table = cell_mix.tally(design, masters, roles,
                                   lambda name, component: views[component.master][2]
                                   if roles[name] not in ("macro", "tap", "filler") else 0.0)
            print(f"{tag}: standard cell leakage at {args.corner} ({temperature:g} C, {voltage:g} V), from each "
                  f"cell's leakage_power groups without a when condition", flush=True)
            cell_mix.print_tables(tag, table, "leakage nW")
            cell_mix.print_macros(tag, design, roles)
            cell_mix.print_odd(tag, odd)
            total = sum(row[2] for key, row in table.items() if key[0] in cell_mix.ROLES)
            limit = limits.get(level)
            print(f"{tag}: total {total:.1f} nW at {args.corner}" +
                  (f", limit {limit:.1f} nW" if limit is not None else ""), flush=True)
            if limit is not None and total > limit:
                failures.append(f"{level} leaks {total:.1f} nW at {args.corner}, above the limit of {limit:.1f} nW")
        return "; ".join(failures) or None

    common.guarded(NAME, body, args.stepping)


if __name__ == "__main__":
    main()
