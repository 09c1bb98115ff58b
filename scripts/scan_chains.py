#!/usr/bin/env python3
"""Scan chain list against the netlist, and the testbench taps"""

import argparse
import os
import re
import sys

from gate_netlist import Netlist, from_database, verilog_name

CHAINS = 16
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

failures = []


def fail(message):
    print(f"scan chains: FAIL {message}", flush=True)
    failures.append(message)


def read_chains(path):
    """Chain number to (clock, count, flop names)"""
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
            if header:
                current = int(header.group(1))
                if current in chains:
                    fail(f"chain {current} is listed twice")
                chains[current] = (header.group(2), int(header.group(3)), [])
            elif line.strip():
                if current is None:
                    fail(f"flop before the first chain header: {line.strip()}")
                    continue
                chains[current][2].append(from_database(line.strip()))
    return chains


def trace(netlist, port_net):
    """Scan flops from a scan input along the SI connections, through buffers"""
    order = []
    net = port_net
    seen = set()
    while True:
        flops = []
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in netlist.sinks.get(current, []):
                master = netlist.masters[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    flops.append(name)
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = netlist.pins[name].get("Y")
                    if output:
                        pending.append(output)
        if len(flops) != 1:
            return order, flops
        flop = flops[0]
        if flop in seen:
            return order, ["loop at " + flop]
        seen.add(flop)
        order.append(flop)
        net = netlist.pins[flop].get("QN")
        if net is None:
            return order, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--out", required=True, help="folder for the taps and the chain table")
    args = parser.parse_args()

    # Read both inputs
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            print(f"scan chains: FAIL missing input {path}")
            sys.exit(1)
    print(f"scan chains: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    netlist.index(OUTPUTS)
    chains = read_chains(args.chains)
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    print(f"scan chains: {len(netlist.masters)} instances, {len(scan_flops)} scan flops", flush=True)

    # Check the list against its headers and the netlist
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains listed: {sorted(chains)}, expected 0 to {CHAINS - 1}")
    listed = set()
    for number, (clock, count, names) in sorted(chains.items()):
        if count != len(names):
            fail(f"chain {number}: header count {count}, {len(names)} flops listed")
        for name in names:
            if name not in netlist.masters:
                fail(f"chain {number}: {name} is not in the netlist")
            elif name not in scan_flops:
                fail(f"chain {number}: {name} is a {netlist.masters[name]}, not a scan flop")
            if name in listed:
                fail(f"chain {number}: {name} is listed twice")
            listed.add(name)
    unlisted = sorted(scan_flops - listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")

    # Trace each chain in the netlist and compare its length
    for number, (clock, count, names) in sorted(chains.items()):
        order, stop = trace(netlist, f"scan_in[{number}]")
        if len(order) != count:
            detail = f", stops at {stop}" if len(stop) > 1 else ""
            fail(f"chain {number}: {count} flops listed, {len(order)} on the SI path in the netlist{detail}")

    # Write the chain table and the taps of the testbench
    os.makedirs(args.out, exist_ok=True)
    lengths = [len(chains.get(number, ("", 0, []))[2]) for number in range(CHAINS)]
    longest = max(lengths + [1])
    with open(os.path.join(args.out, "chain_table.txt"), "w") as table:
        for number in range(CHAINS):
            for position, name in enumerate(chains.get(number, ("", 0, []))[2]):
                table.write(f"{number} {position} {name}\n")
    with open(os.path.join(args.out, "scan_taps.svh"), "w") as taps:
        taps.write("// Scan chain taps, written by scripts/scan_chains.py\n")
        taps.write(f"localparam int CHAINS = {CHAINS};\n")
        taps.write(f"localparam int LONGEST = {longest};\n")
        taps.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n\n")
        taps.write("task automatic read_chains();\n")
        for number in range(CHAINS):
            for position, name in enumerate(chains.get(number, ("", 0, []))[2]):
                if name in netlist.masters:
                    taps.write(f"  stored[{number}][{position}] = dut.{verilog_name(name)}.QN;\n")
        taps.write("endtask\n")
    print("scan chains: lengths " + " ".join(map(str, lengths)), flush=True)

    if failures:
        print(f"scan chains: {len(failures)} faults in the chain list")
        sys.exit(1)
    print("scan chains: list matches the netlist")


if __name__ == "__main__":
    main()
