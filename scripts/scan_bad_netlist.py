#!/usr/bin/env python3
"""Faulty netlist copies for the scan shift check"""

import argparse
import re
import sys

from gate_netlist import Netlist, from_database

SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_chain(path, number):
    names = []
    current = None
    with open(path) as listing:
        for line in listing:
            header = re.match(r"^chain\s+(\d+)\s", line)
            if header:
                current = int(header.group(1))
            elif line.strip() and current == number:
                names.append(from_database(line.strip()))
    return names


def scan_input(lines, netlist, name):
    """Line number and text of a flop's SI connection"""
    for number in netlist.lines[name]:
        match = SCAN_INPUT.search(lines[number])
        if match:
            return number, match.group(1)
    sys.exit(f"bad netlist: no SI connection on {name}")


def connect(lines, number, net):
    lines[number] = SCAN_INPUT.sub(lambda match: f".SI({net})", lines[number], count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", required=True, choices=["exchange", "tie"],
                        help="exchange: two neighbouring flops change places and the chain keeps "
                             "its length; tie: one scan input is tied low")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chain = read_chain(args.chains, args.chain)
    if args.position + 2 >= len(chain):
        sys.exit(f"bad netlist: chain {args.chain} has {len(chain)} flops, too few for position {args.position}")
    with open(args.netlist) as source:
        lines = source.readlines()

    # Rewire the scan inputs
    first, second, third = chain[args.position:args.position + 3]
    first_line, first_net = scan_input(lines, netlist, first)
    second_line, second_net = scan_input(lines, netlist, second)
    third_line, third_net = scan_input(lines, netlist, third)
    if args.fault == "exchange":
        connect(lines, second_line, first_net)
        connect(lines, first_line, third_net)
        connect(lines, third_line, second_net)
        print(f"bad netlist: chain {args.chain}, {first} (position {args.position}) and {second} exchanged")
    else:
        connect(lines, second_line, "1'b0")
        print(f"bad netlist: chain {args.chain}, SI of {second} (position {args.position + 1}) tied low")

    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"bad netlist: written {args.out}")


if __name__ == "__main__":
    main()
