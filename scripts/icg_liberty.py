#!/usr/bin/env python3
"""Copies of the kit's sequential Liberty for the timer"""

import argparse
import glob
import os
import re
import sys

# The falling clock arc of each clock gate (and of the cells built alike)
# holds only under "(ENA) + (!ENA * SE)". Under the shift mode's case analysis
# the timer then blocks the clock at every gate, so the copies drop that
# condition, which is true whenever the gate is open.
CONDITION = re.compile(r'(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--out", required=True, help="folder for the copies, outside the repository")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    sources = sorted(glob.glob(os.path.join(args.lib_dir, "asap7sc7p5t_SEQ_*_nldm_*.lib")))
    if not sources:
        sys.exit(f"icg_liberty: no sequential Liberty in {args.lib_dir}")
    for source in sources:
        with open(source) as file:
            text = file.read()
        copy, count = CONDITION.subn(r"\1", text)
        if count == 0:
            sys.exit(f"icg_liberty: {source} has no conditional clock-gate arc")
        with open(os.path.join(args.out, os.path.basename(source)), "w") as file:
            file.write(copy)
        print(f"icg_liberty: {os.path.basename(source)}: {count} arc conditions dropped", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
