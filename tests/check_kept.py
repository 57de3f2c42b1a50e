#!/usr/bin/env python3
# Kept cells and nets for the B0 stepping

import argparse
import re
import sys

FLOP = re.compile(r"^\s*((?:SDF|DFF)\w+)\s+(\\\S+|\S+)\s*\(", re.M)
DRIVER_PINS = ("Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L")
TOP_NETS = ("u_apb.push_while_full", "u_apb.status_read_select", "u_apb.status_write_strobe")


def hash_ways(package):
    text = open(package).read()
    found = re.search(r"localparam\s+int\s+HASH_WAYS\s*=\s*(\d+)\s*;", text)
    if not found:
        sys.exit(f"check_kept: no HASH_WAYS in {package}")
    return int(found.group(1))


def check_replica(netlist, ways):
    text = open(netlist).read()
    flops = {}
    for cell, name in FLOP.findall(text):
        found = re.search(r"hash_pending_q\[(\d+)\]", name)
        if found:
            flops[int(found.group(1))] = cell
    wanted = range(3 * ways)
    missing = [bit for bit in wanted if bit not in flops]
    print(f"check_kept: {netlist}: {len(flops)} pending flops, {3 * ways} wanted")
    return [f"hash_pending_q[{bit}] is not a flop in {netlist}" for bit in missing]


def check_top(netlist):
    text = open(netlist).read()
    faults = []
    for net in TOP_NETS:
        escaped = re.escape("\\" + net + " ")
        drivers = re.findall(r"\.(\w+)\(" + escaped + r"\)", text)
        driven = [pin for pin in drivers if pin in DRIVER_PINS]
        print(f"check_kept: {netlist}: {net} driven by {len(driven)} cell output(s)")
        if not driven:
            faults.append(f"{net} has no driving cell in {netlist}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replica", action="append", default=[], help="replica netlist")
    parser.add_argument("--top", action="append", default=[], help="top-level netlist")
    parser.add_argument("--package", default="rtl/lpm_pkg.sv")
    arguments = parser.parse_args()
    if not arguments.replica and not arguments.top:
        sys.exit("check_kept: name a netlist")

    ways = hash_ways(arguments.package)
    faults = []
    for netlist in arguments.replica:
        faults += check_replica(netlist, ways)
    for netlist in arguments.top:
        faults += check_top(netlist)

    for fault in faults:
        print(f"check_kept: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_kept: PASS")


if __name__ == "__main__":
    main()
