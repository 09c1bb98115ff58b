#!/usr/bin/env python3
"""Static drop of jaleo_me against the chip grid's allowance"""

import argparse
import csv
import json
import math
import os
import sys

# Chip grid at the block's straps (integration notes, section Power)
# The notes give the whole path from the chip's source to the block's cells
# 3% of the supply, and give the chip's grid the drops below at the current
# of release 1.1. The grid's resistance scales that drop to another current.
# The sign-off's drop analysis holds VDD at the typical corner's 0.70 V.
SUPPLY_V = 0.70
PATH_SHARE = 0.03
CHIP_CURRENT_MA = 243.0
CHIP_DROP_MV = {"VDD": 8.6, "VSS": 12.2}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read_power(path):
    """Return the workload power in mW from the sign-off's report, or None."""
    try:
        with open(path) as source:
            figures = json.load(source).get("figures", {})
    except (OSError, ValueError, AttributeError) as error:
        report(False, "power", f"{path}: {error}")
        return None
    power = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(power, bool) or not isinstance(power, (int, float)) or not math.isfinite(power) or power <= 0:
        report(False, "power", f"{path} has no positive power_mw figure (found {power!r})")
        return None
    return float(power)


def worst_drop(path, net):
    """Return the worst drop in mV with its instance and place, or None."""
    # Read every pin's voltage
    worst = None
    rows = 0
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            missing = {"Instance", "Voltage", "X location", "Y location"} - set(reader.fieldnames or [])
            if missing:
                report(False, f"drop {net}", f"{path} lacks the columns {', '.join(sorted(missing))}")
                return None
            for row in reader:
                rows += 1
                try:
                    volts, x, y = (float(row[key]) for key in ("Voltage", "X location", "Y location"))
                except (TypeError, ValueError):
                    volts = x = y = math.nan
                if not all(map(math.isfinite, (volts, x, y))) or not row["Instance"] or None in row:
                    report(False, f"drop {net}", f"{path} row {rows + 1} is not read: {row}")
                    return None

                # Hold each net at its own end of the supply
                if net == "VDD" and volts > SUPPLY_V:
                    report(False, f"drop {net}", f"{path} row {rows + 1} is at {volts} V, above the "
                                                 f"{SUPPLY_V:.2f} V supply, so the analysis ran at another supply")
                    return None
                if net == "VSS" and volts < 0:
                    report(False, f"drop {net}", f"{path} row {rows + 1} is at {volts} V, below ground")
                    return None
                drop = 1e3 * (SUPPLY_V - volts if net == "VDD" else volts)
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], x, y)
    except OSError as error:
        report(False, f"drop {net}", str(error))
        return None
    if worst is None:
        report(False, f"drop {net}", f"{path} has no pin rows")
        return None
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True,
                        help="sign-off output folder, with report.json and ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("--share", type=float, default=1.0,
                        help="part of the chip grid's allowance that the block may take, such as 0.9")
    args = parser.parse_args()
    if not 0 < args.share <= 1:
        report(False, "share", f"{args.share} is not a part of the allowance")
        return 1
    print(f"check_drop: reading {args.signoff}", flush=True)

    # Current of the workload
    power = read_power(os.path.join(args.signoff, "report.json"))
    current = power / SUPPLY_V if power is not None else None
    if current is not None:
        print(f"check_drop: {power:.2f} mW at {SUPPLY_V:.2f} V, {current:.2f} mA on each supply net", flush=True)

    # Drop of each net against what the chip's grid leaves
    budget = 1e3 * PATH_SHARE * SUPPLY_V
    for net, chip_drop in CHIP_DROP_MV.items():
        worst = worst_drop(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"), net)
        if worst is None or current is None:
            if worst is not None:
                report(False, f"drop {net}", f"{worst[0]:.3f} mV, no current to set its allowance")
            continue
        drop, instance, x, y = worst
        ohms = chip_drop / CHIP_CURRENT_MA
        chip = ohms * current
        allowance = budget - chip
        limit = args.share * allowance
        report(drop <= limit, f"drop {net}",
               f"{drop:.3f} mV at {instance} ({x:.3f}, {y:.3f}), "
               + (f"limit {limit:.3f} mV ({100 * args.share:.0f}% of " if args.share < 1 else "")
               + f"allowance {allowance:.3f} mV "
               f"({budget:.1f} mV less {chip:.3f} mV across the chip's {1e3 * ohms:.2f} milliohms)"
               + (")" if args.share < 1 else ""))

    if failures:
        print(f"check_drop: FAILED: {', '.join(dict.fromkeys(failures))}")
        return 1
    print("check_drop: PASS, the drop of both nets is within "
          + (f"{100 * args.share:.0f}% of " if args.share < 1 else "") + "the chip grid's allowance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
