#!/usr/bin/env python3
"""Per-chain verdict of a scan shift simulation"""

import argparse
import re
import sys

RESULT = re.compile(r"^scan: chain (\d+) length (\d+) stored_mismatches (\d+) first_position (-?\d+) "
                    r"stream_mismatches (\d+) first_bit (-?\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--table", required=True, help="chain table: chain, position, flop")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    # Read the flop names and the simulation results
    names = {}
    with open(args.table) as table:
        for line in table:
            chain, position, name = line.split(maxsplit=2)
            names[(int(chain), int(position))] = name.strip()
    results = {}
    finished = False
    with open(args.log) as log:
        for line in log:
            match = RESULT.match(line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            finished = finished or line.startswith("scan: done")

    # Print one row a chain
    failed = 0
    print(f"{'chain':>5} {'length':>6} {'result':>6}  first mismatch")
    for chain in range(args.chains):
        if chain not in results:
            print(f"{chain:>5} {'':>6} {'FAIL':>6}  no result in the log")
            failed += 1
            continue
        length, stored, position, stream, bit = results[chain]
        if stored == 0 and stream == 0:
            print(f"{chain:>5} {length:>6} {'pass':>6}")
            continue
        failed += 1
        where = []
        if stored:
            where.append(f"{stored} flops differ, first at position {position} "
                         f"({names.get((chain, position), 'unknown flop')})")
        if stream:
            where.append(f"{stream} scan_out bits differ, first the bit shifted in at edge {bit}")
        print(f"{chain:>5} {length:>6} {'FAIL':>6}  " + "; ".join(where))
    if not finished:
        print("scan report: the simulation did not finish")
        failed += 1
    if failed:
        print(f"scan report: FAIL, {failed} chains or steps failed")
        sys.exit(1)
    print(f"scan report: all {args.chains} chains pass")


if __name__ == "__main__":
    main()
