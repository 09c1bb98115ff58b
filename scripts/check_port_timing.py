#!/usr/bin/env python3
"""Port timing of the jaleo_me timing models against the flat design"""

import argparse
import json
import math
import re
import sys

# The bound
# On every compared port, check and corner, the model's slack must lie within
# this many ps of the flat slack, either way. The model's tables are
# interpolated between characterized slews and loads, and the model is
# written by another timer than the one that reads it back.
BOUND_PS = 5.0
BOUND = (f"the model's slack within {BOUND_PS:g} ps of the flat slack, either way, on every compared port: "
         "setup and hold of each input against its clock pin, and the latest and earliest clock-to-output of "
         "each output, at each corner")

# The checks of each port, with the slack of each in the reports
CHECKS = {"input": (("setup", "max_slack_ps"), ("hold", "min_slack_ps")),
          "output": (("latest output", "max_slack_ps"), ("earliest output", "min_slack_ps"))}


def bits(bus, first, last):
    return [f"{bus}[{index}]" for index in range(first, last + 1)]


# Ports that are not compared, each with what both sessions must show of it
# and the reason: a clock pin, a port held at 0, or a port without any
# timing. A listed port that either session shows otherwise fails the check,
# and so does a port of the netlist that is neither compared nor listed.
NOT_COMPARED = {
    **{name: ("clock", f"clock pin of {name}: every port of {name} is timed from it, and the models carry its "
              "clock-tree arcs and pulse width") for name in ("clk", "reg_clk")},
    "scan_en": ("held at 0", "held at 0 by set_case_analysis in the functional mode, so no path starts at it"),
    **{name: ("untimed", "no register reads these write-data bits, and the netlist connects nothing to them")
       for name in bits("axil_wdata", 28, 31)},
    **{name: ("untimed", "set_false_path -to scan_out[*]: with scan_en low the scan outputs carry no data")
       for name in bits("scan_out", 0, 15)},
}
# Checks that are not compared on ports whose other check is
NOT_COMPARED_CHECKS = {
    (name, "hold"): "set_false_path -hold: the reset has a setup bound to its synchronizer's first stage and "
                    "no hold check" for name in ("rst_n", "reg_rst_n")}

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


def read_netlist_ports(path):
    """Return {port: direction} of the netlist's module, bus bits one by one, or None."""
    ports = {}
    header = []
    try:
        with open(path) as source:
            in_header = False
            for line in source:
                words = line.replace(";", " ; ").replace(",", " , ").split()
                if words[:1] == ["module"]:
                    in_header = True
                if in_header:
                    header.append(line)
                    if ";" in line:
                        in_header = False
                    continue
                if words[:1] and words[0] in ("input", "output", "inout"):
                    match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+);\s*$", line)
                    if not match:
                        report(False, "netlist ports", f"cannot read the declaration '{line.strip()}' in {path}")
                        return None
                    direction, high, low, names = match.groups()
                    for name in (name.strip() for name in names.split(",")):
                        if high is None:
                            ports[name] = direction
                        else:
                            step = 1 if int(high) >= int(low) else -1
                            for index in range(int(low), int(high) + step, step):
                                ports[f"{name}[{index}]"] = direction
                elif ports and words[:1] and words[0] not in ("input", "output", "inout"):
                    break
    except OSError as error:
        report(False, "netlist ports", f"cannot read {path}: {error}")
        return None
    listed = re.findall(r"[A-Za-z_][\w$]*", "".join(header).split("(", 1)[-1])
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if not ports or set(listed) != declared:
        report(False, "netlist ports", f"{path}: the module header names {len(set(listed))} ports and "
               f"{len(declared)} are declared")
        return None
    return ports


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


def group_of(name, direction):
    """The bus of a bus bit, or the single-bit ports of the direction."""
    match = re.match(r"^(\w+)\[\d+\]$", name)
    return match.group(1) if match else f"single-bit {direction}s"


def listed_as_shown(kind, flat_port, model_port):
    """Return what contradicts a listed port's kind in either session, or None."""
    for session, port in (("flat design", flat_port), ("model", model_port)):
        if kind == "clock" and port.get("clock_source") is not True:
            return f"it is no clock pin in the {session}"
        if kind == "held at 0" and port.get("constant") != 0:
            return f"it is not held at 0 in the {session}"
        if kind == "untimed":
            timed = [key for key in ("max_slack_ps", "min_slack_ps") if number(port.get(key)) is not None]
            if timed:
                return f"the {session} times it ({', '.join(f'{key} {port[key]}' for key in timed)})"
    return None


def compare(flat, model, netlist):
    """Compare every port of one corner; return the corner's worst difference."""
    corner = flat["corner"].upper()
    if model["corner"] != flat["corner"]:
        report(False, f"corners {corner}", f"the model report is of {model['corner']}")
        return None

    # Every port of the netlist in both reports, with its direction
    for kind, data in (("flat", flat), ("model", model)):
        names = set(data["ports"])
        missing = sorted(set(netlist) - names)
        extra = sorted(names - set(netlist))
        turned = sorted(name for name in set(netlist) & names if data["ports"][name].get("direction") != netlist[name])
        report(not missing and not extra and not turned, f"{kind} report ports {corner}",
               f"the {len(netlist)} ports of the netlist, with their directions" if not missing and not extra
               and not turned else f"{len(missing)} ports of the netlist missing (such as {missing[:3]}), "
               f"{len(extra)} ports not in the netlist (such as {extra[:3]}), {len(turned)} with another "
               f"direction (such as {turned[:3]})")

    values = {}
    listed = {}
    unlisted = []
    problems = []
    notes = []
    compared_ports = set()
    for name, direction in netlist.items():
        flat_port = flat["ports"].get(name)
        model_port = model["ports"].get(name)
        if flat_port is None or model_port is None:
            continue
        if name in NOT_COMPARED:
            kind, reason = NOT_COMPARED[name]
            contradiction = listed_as_shown(kind, flat_port, model_port)
            if contradiction:
                problems.append(f"{name} is listed as not compared ({kind}), but {contradiction}")
            listed.setdefault(reason, []).append(name)
            continue
        if flat_port.get("clocks") != model_port.get("clocks"):
            problems.append(f"{name} is timed from {flat_port.get('clocks')} in the flat design and from "
                            f"{model_port.get('clocks')} in the model")
        elif len(flat_port.get("clocks") or []) > 1:
            problems.append(f"{name} is timed from {len(flat_port['clocks'])} clocks, where the check takes one")
        if flat_port.get("clock_from") == "path delay":
            bounded = (number(flat_port.get("path_delay_slack_ps")), number(model_port.get("path_delay_slack_ps")))
            if None not in bounded:
                notes.append(f"note {name} {corner}: bounded by a path delay in the constraints and compared as a "
                             f"setup from {', '.join(flat_port['clocks'])}; under the path delay itself the model "
                             f"reads {bounded[1]:.2f} ps against the flat {bounded[0]:.2f} ps "
                             f"({bounded[1] - bounded[0]:+.2f} ps), since its setup arc counts from the clock pin")
        for check, key in CHECKS[direction]:
            flat_slack = number(flat_port.get(key))
            model_slack = number(model_port.get(key))
            if (name, check) in NOT_COMPARED_CHECKS:
                if flat_slack is not None or model_slack is not None:
                    problems.append(f"{name} {check} is listed as not compared, but is timed: flat {flat_slack}, "
                                    f"model {model_slack}")
                listed.setdefault(NOT_COMPARED_CHECKS[(name, check)], []).append(f"{name} {check}")
                continue
            if flat_slack is None and model_slack is None:
                unlisted.append(f"{name} {check}")
                continue
            if flat_slack is None or model_slack is None:
                problems.append(f"{name} {check} is timed in one session alone: flat {flat_slack}, "
                                f"model {model_slack}")
                continue
            values.setdefault((group_of(name, direction), direction, check), []).append(
                (model_slack - flat_slack, name, flat_slack, model_slack))
            compared_ports.add(name)

    # The worst difference of each group and check
    worst = None
    for group, direction, check in sorted(values, key=lambda key: (key[1], key[0].startswith("single-bit"), key[0],
                                                                  [side for side, _ in CHECKS[key[1]]].index(key[2]))):
        found = values[(group, direction, check)]
        difference, name, flat_slack, model_slack = max(found, key=lambda value: abs(value[0]))
        report(abs(difference) <= BOUND_PS, f"{group} {check} {corner}",
               f"worst difference {difference:+.2f} ps at {name} (slack flat {flat_slack:.2f}, "
               f"model {model_slack:.2f}) over {len(found)} ports, bound {BOUND_PS:g} ps")
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, f"{name} {check}", flat_slack, model_slack)
    for line in notes:
        print(line, flush=True)

    # The ports and checks that are not compared, by name and reason
    for reason, names in listed.items():
        print(f"not compared {corner}: {', '.join(names)}: {reason}", flush=True)
    checks = sum(len(found) for found in values.values())
    report(not unlisted, f"every port {corner}",
           f"{len(netlist)} ports of the netlist: {len(compared_ports)} compared on {checks} checks, "
           f"{sum(len(names) for names in listed.values())} ports or checks listed as not compared"
           if not unlisted else f"{len(unlisted)} checks neither compared nor listed, such as "
           f"{', '.join(unlisted[:4])}")
    report(not problems, f"port clocks and listed ports {corner}",
           "each compared port timed from the same clock in both, each listed port as listed" if not problems
           else f"{len(problems)} problems, such as {'; '.join(problems[:3])}")
    if worst is not None:
        difference, name, flat_slack, model_slack = worst
        print(f"worst difference {corner}: {difference:+.2f} ps at {name} (model slack {model_slack:.2f} ps "
              f"against flat {flat_slack:.2f} ps)", flush=True)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing reports, one a corner")
    parser.add_argument("--model", nargs="+", required=True, help="model timing reports of the same corners")
    parser.add_argument("--shift", nargs="*", default=[], help="flat timing reports of the shift mode")
    parser.add_argument("--liberty", nargs="*", default=[], help="timing models whose arcs to check")
    parser.add_argument("--netlist", help="netlist whose ports are compared; by default the one that the flat "
                        "reports name")
    args = parser.parse_args()
    if len(args.flat) != len(args.model):
        print("port timing check FAILED: one model report is needed for each flat report")
        return 1
    print(f"bound: {BOUND}", flush=True)

    worst = None
    corners = []
    netlists = {}
    for flat_path, model_path in zip(args.flat, args.model):
        print(f"comparing {model_path} with {flat_path}", flush=True)
        flat = read(flat_path, "flat")
        model = read(model_path, "model")
        if flat is None or model is None:
            continue
        corners.append(flat["corner"])
        check_flat(flat)
        path = args.netlist or flat.get("netlist")
        if not isinstance(path, str):
            report(False, "netlist ports", f"{flat_path} names no netlist, and --netlist is not given")
            continue
        if path not in netlists:
            netlists[path] = read_netlist_ports(path)
            if netlists[path] is not None:
                print(f"{path}: {len(netlists[path])} ports", flush=True)
        if netlists[path] is None:
            continue
        found = compare(flat, model, netlists[path])
        if found is not None and (worst is None or abs(found[0]) > abs(worst[0])):
            worst = found + (flat["corner"].upper(),)
    report(sorted(corners) == ["ff", "ss"], "corners", f"compared at {', '.join(corner.upper() for corner in corners)}")
    report(len(netlists) == 1, "netlist", f"one netlist for every corner: {', '.join(map(str, netlists))}")
    for liberty in args.liberty:
        check_arcs(liberty)
    for shift_path in args.shift:
        print(f"reading the shift mode in {shift_path}", flush=True)
        shift = read(shift_path, "shift")
        if shift is not None:
            if shift.get("mode") != "shift":
                report(False, "shift report", f"{shift_path} is of the mode {shift.get('mode')}")
            check_flat(shift)

    print(f"bound: {BOUND}")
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
