#!/usr/bin/env python3
"""Netlist copy in which one control flop loads an unknown value"""

import argparse
import re
import sys

from gate_netlist import Netlist

DATA_INPUT = re.compile(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", default=r"^res_valid_q\$", help="pattern of the flop's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find exactly one flop
    netlist = Netlist(args.netlist)
    matches = [name for name, master in netlist.masters.items()
               if re.search(args.flop, name) and master.startswith("SDF")]
    if len(matches) != 1:
        sys.exit(f"bad netlist: {len(matches)} scan flops match {args.flop}, expected one")
    flop = matches[0]

    # Tie its D input to X
    with open(args.netlist) as source:
        lines = source.readlines()
    tied = False
    for number in netlist.lines[flop]:
        if DATA_INPUT.search(lines[number]):
            lines[number] = DATA_INPUT.sub(".D(1'bx)", lines[number], count=1)
            tied = True
            break
    if not tied:
        sys.exit(f"bad netlist: no D connection on {flop}")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"bad netlist: D of {flop} tied to X in {args.out}")


if __name__ == "__main__":
    main()
