#!/usr/bin/env python3
"""Port timing of the jaleo_me timing models against the flat design"""

import argparse
import json
import math
import re
import sys

# A model may differ from the flat timing of a port by this much. The model's
# tables are interpolated between characterized slews and loads, and the
# model is written by another timer than the one that reads it back.
TOLERANCE_PS = 5.0

# Input setup and hold of these buses, clock-to-output of the others
INPUT_BUSES = ("src_data", "ref_data", "rec_data", "axil_wdata")
OUTPUT_BUSES = ("res_data", "axil_rdata")

# check_setup may report only the two reset pins. Each is bounded by a
# set_max_delay to its synchronizer's first stage instead of an input delay,
# with no hold check, so that stage's data pin is an endpoint without a clock.
RESET_FINDINGS = {
    "Warning: There are 2 input ports missing set_input_delay.",
    "reg_rst_n",
    "rst_n",
    "Warning: There are 2 unconstrained endpoints.",
    "u_core_reset.stage$_DFF_P_/D",
    "u_reg_reset.stage$_DFF_P_/D",
}

# Ports that have no arc of their own in the functional mode: the clocks, the
# scan enable, which the mode holds at 0, and the four write-data bits that
# every register drops.
NO_ARCS = {"clk", "reg_clk", "scan_en", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"}
# The reset pins are bounded by a path delay with no hold check, so their
# models have a setup arc alone.
SETUP_ONLY = {"rst_n", "reg_rst_n"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read(path, kind):
    try:
        with open(path) as source:
            data = json.load(source)
    except (OSError, ValueError) as error:
        report(False, f"{kind} report", f"cannot read {path}: {error}")
        return None
    if not isinstance(data, dict) or not isinstance(data.get("ports"), dict) or data.get("corner") not in ("ss", "ff"):
        report(False, f"{kind} report", f"{path} has no corner and ports")
        return None
    return data


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None
    return float(value)


def check_flat(flat):
    corner = f"{flat.get('mode', 'func')} {flat['corner'].upper()}"
    setup = number(flat.get("setup_slack_ps"))
    hold = number(flat.get("hold_slack_ps"))
    report(setup is not None and hold is not None and min(setup, hold) >= 0.0, f"flat timing {corner}",
           f"worst setup slack {setup} ps, hold {hold} ps with {flat.get('constraints')} (no negative slack)")
    unexpected = flat.get("unexpected_black_boxes")
    report(unexpected == [], f"netlist {corner}",
           f"{flat.get('instances')} instances, black boxes only {', '.join(sorted(flat.get('black_boxes', {})))}"
           if unexpected == [] else f"instances without a timing view: {unexpected}")
    lines = flat.get("check_setup")
    extra = None if not isinstance(lines, list) else [line for line in lines if line not in RESET_FINDINGS]
    report(extra == [], f"check_setup {corner}",
           "only the two reset pins, bounded by set_max_delay" if extra == []
           else f"{len(extra)} more lines, such as {extra[:4]}" if extra else f"not listed: {lines}")


def check_arcs(path):
    """Check that the model has the area, the leakage and each port's arcs."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        report(False, f"model {path}", f"cannot read it: {error}")
        return
    area = re.search(r"^\s*area\s*:\s*([0-9.]+)\s*;", text, re.MULTILINE)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", text, re.MULTILINE)
    report(bool(area) and bool(leakage) and float(area.group(1)) > 0 and float(leakage.group(1)) > 0,
           f"area and leakage {path}", f"area {area.group(1) if area else 'missing'}, "
           f"leakage {leakage.group(1) if leakage else 'missing'}")

    # Collect the timing types of each pin group
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.MULTILINE):
        end = text.find("\n    pin(", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[match.group(1)] = (direction.group(1) if direction else "", set(re.findall(r"timing_type\s*:\s*(\w+)", body)))
    problems = []
    for name, (direction, kinds) in sorted(pins.items()):
        if name in NO_ARCS:
            expected = set()
        elif direction == "input":
            expected = {"setup_rising"} if name in SETUP_ONLY else {"setup_rising", "hold_rising"}
        else:
            expected = {"rising_edge"}
        if not expected <= kinds:
            problems.append(f"{name} ({direction}) lacks {', '.join(sorted(expected - kinds))}")
    report(len(pins) > 0 and not problems, f"port arcs {path}",
           f"{len(pins)} pins, each with its arcs" if not problems
           else f"{len(problems)} pins without their arcs, such as {problems[0]}")


def compare(flat, model):
    corner = flat["corner"].upper()
    if model["corner"] != flat["corner"]:
        report(False, f"corners {corner}", f"the model report is of {model['corner']}")
        return None
    worst = None
    for bus in INPUT_BUSES + OUTPUT_BUSES:
        ports = sorted(name for name, port in flat["ports"].items() if port.get("bus") == bus)
        sides = ("setup", "hold") if bus in INPUT_BUSES else ("latest output", "earliest output")
        bus_worst = {side: None for side in sides}
        unconstrained = []
        problems = []
        if not ports:
            problems.append("no port in the flat report")
        for name in ports:
            flat_port = flat["ports"][name]
            model_port = model["ports"].get(name)
            if model_port is None:
                problems.append(f"{name} missing from the model report")
                continue
            for side, key in zip(sides, ("max_slack_ps", "min_slack_ps")):
                flat_slack = number(flat_port.get(key))
                model_slack = number(model_port.get(key))
                if flat_slack is None and model_slack is None:
                    unconstrained.append(f"{name} {side}")
                    continue
                if flat_slack is None or model_slack is None:
                    problems.append(f"{name} {side}: flat {flat_slack}, model {model_slack}")
                    continue
                difference = model_slack - flat_slack
                if bus_worst[side] is None or abs(difference) > abs(bus_worst[side][0]):
                    bus_worst[side] = (difference, name, flat_slack, model_slack)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, f"{name} {side}", flat_slack, model_slack)
        for side in sides:
            found = bus_worst[side]
            if found is None:
                continue
            difference, name, flat_slack, model_slack = found
            report(abs(difference) <= TOLERANCE_PS, f"{bus} {side} {corner}",
                   f"worst difference {difference:+.2f} ps at {name} (slack flat {flat_slack:.2f}, "
                   f"model {model_slack:.2f}) over {len(ports)} ports, within {TOLERANCE_PS:.0f} ps")
        if unconstrained:
            print(f"note {bus} {corner}: no path in the flat design or the model for {len(unconstrained)} checks, "
                  f"such as {unconstrained[0]}", flush=True)
        report(not problems, f"{bus} ports {corner}",
               "every port timed in both" if not problems else f"{len(problems)} problems, such as {problems[0]}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing reports, one a corner")
    parser.add_argument("--model", nargs="+", required=True, help="model timing reports of the same corners")
    parser.add_argument("--shift", nargs="*", default=[], help="flat timing reports of the shift mode")
    parser.add_argument("--liberty", nargs="*", default=[], help="timing models whose arcs to check")
    args = parser.parse_args()
    if len(args.flat) != len(args.model):
        print("port timing check FAILED: one model report is needed for each flat report")
        return 1

    worst = None
    corners = []
    for flat_path, model_path in zip(args.flat, args.model):
        print(f"comparing {model_path} with {flat_path}", flush=True)
        flat = read(flat_path, "flat")
        model = read(model_path, "model")
        if flat is None or model is None:
            continue
        corners.append(flat["corner"])
        check_flat(flat)
        found = compare(flat, model)
        if found is not None and (worst is None or abs(found[0]) > abs(worst[0])):
            worst = found + (flat["corner"].upper(),)
    report(sorted(corners) == ["ff", "ss"], "corners", f"compared at {', '.join(corner.upper() for corner in corners)}")
    for liberty in args.liberty:
        check_arcs(liberty)
    for shift_path in args.shift:
        print(f"reading the shift mode in {shift_path}", flush=True)
        shift = read(shift_path, "shift")
        if shift is not None:
            if shift.get("mode") != "shift":
                report(False, "shift report", f"{shift_path} is of the mode {shift.get('mode')}")
            check_flat(shift)

    if worst is not None:
        difference, name, flat_slack, model_slack, corner = worst
        print(f"worst difference: {difference:+.2f} ps at {name} at {corner} "
              f"(model slack {model_slack:.2f} ps against flat {flat_slack:.2f} ps)")
    if failures:
        print(f"port timing check FAILED: {', '.join(dict.fromkeys(failures))}")
        return 1
    print("port timing check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
