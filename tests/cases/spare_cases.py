#!/usr/bin/env python3
"""Bad layouts for the spare cell check"""

import argparse
import json
import os
import re
import subprocess
import sys

PREFIX = "spare_"
MOVE_UM = 40.0
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def connection_words(words):
    """Return the ( inst pin ) pairs ahead of the first + of a net statement."""
    pairs = []
    i = 2
    while i + 3 < len(words) and words[i] == "(":
        pairs.append((words[i + 1], words[i + 2]))
        i = words.index(")", i) + 1
    return pairs


class Survey:
    """Spare components, the nets that touch a spare, and one net and one register pin to borrow."""

    def __init__(self, path):
        self.components = {}
        self.nets = {}
        self.units = None
        self.other_net = None
        self.register_pin = None
        registers = set()
        section = None
        head = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[:1] in (["COMPONENTS"], ["NETS"]):
                        section = words[0]
                    continue
                if words[:2] == ["END", section] and head is None:
                    section = None
                    continue
                if section == "COMPONENTS" and words[:1] == ["-"]:
                    if words[1].startswith(PREFIX):
                        self.components[words[1]] = line
                    elif words[2].startswith("SDF"):
                        registers.add(words[1])
                    continue
                if section != "NETS":
                    continue

                # Gather each net's words up to its first +
                if head is None and words[:1] == ["-"]:
                    head = []
                    open_head = True
                if head is not None and open_head:
                    for word in words:
                        if word in ("+", ";"):
                            open_head = False
                            break
                        head.append(word)
                if head is not None and line.rstrip().endswith(";"):
                    self.keep_net(head, registers)
                    head = None
        if not self.components or self.other_net is None or self.register_pin is None:
            sys.exit(f"spare-cases: {path} has no spares, or no plain net or register data pin to borrow")

    def keep_net(self, words, registers):
        name = words[1]
        pairs = connection_words(words)
        if any(inst.startswith(PREFIX) for inst, _ in pairs):
            self.nets[name] = pairs
            return
        if any(inst == "PIN" for inst, _ in pairs) or len(pairs) < 2:
            return
        if self.other_net is None:
            self.other_net = name
            self.nets[name] = pairs
        elif self.register_pin is None:
            for inst, pin in pairs:
                if pin == "D" and inst in registers:
                    self.register_pin = (name, inst)
                    self.nets[name] = pairs
                    break

    def net_of(self, inst, pin):
        for name, pairs in self.nets.items():
            if (inst, pin) in pairs:
                return name
        sys.exit(f"spare-cases: {inst}/{pin} is on no net of the good layout")


def write_def(source_path, target_path, components, nets):
    """Copy a DEF with components and nets replaced, or dropped where the new value is None."""
    dropped_components = sum(1 for line in components.values() if line is None)
    dropped_nets = sum(1 for pairs in nets.values() if pairs is None)
    done = set()
    section = None
    statement = None
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            if section is None:
                if words[:1] == ["COMPONENTS"]:
                    line = f"COMPONENTS {int(words[1]) - dropped_components} ;\n"
                    section = "COMPONENTS"
                elif words[:1] == ["NETS"]:
                    line = f"NETS {int(words[1]) - dropped_nets} ;\n"
                    section = "NETS"
                target.write(line)
                continue
            if words[:2] == ["END", section] and statement is None:
                section = None
                target.write(line)
                continue

            # Replace a component on its own line
            if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in components:
                if not line.rstrip().endswith(";"):
                    sys.exit(f"spare-cases: component {words[1]} spans lines")
                done.add(words[1])
                if components[words[1]] is not None:
                    target.write(components[words[1]])
                continue

            # Rebuild a net's connections, keeping its routing
            if section == "NETS" and statement is None and words[:1] == ["-"] and words[1] in nets:
                statement = []
            if statement is None:
                target.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            name = text.split()[1]
            done.add(name)
            statement = None
            if nets[name] is None:
                continue
            tail = text[text.index(" + "):] if " + " in text else " ;"
            pairs = " ".join(f"( {inst} {pin} )" for inst, pin in nets[name])
            target.write(f"    - {name} {pairs}{tail.rstrip()}\n")
    missing = set(components) | set(nets)
    missing -= done
    if missing:
        sys.exit(f"spare-cases: {', '.join(sorted(missing))} not found in {source_path}")


def write_plan(source_path, target_path, key, value):
    """Copy the plan with one key set to a new value, or removed where the value is None."""
    pattern = re.compile(rf"^set spare_plan\({key}\) .*$", re.M)
    with open(source_path) as source:
        text = source.read()
    text, count = pattern.subn("" if value is None else f"set spare_plan({key}) {value}", text)
    if count != 1:
        sys.exit(f"spare-cases: {key} is not set on one line of {source_path}")
    with open(target_path, "w") as target:
        target.write(text)


# Bad layouts
# Each returns the components and nets to change in a copy of the good DEF.

def untied_gate_input(survey):
    pin = ("spare_c07_nand2x1_1", "B")
    net = survey.net_of(*pin)
    return {}, {net: [pair for pair in survey.nets[net] if pair != pin]}


def loaded_gate_output(survey):
    pin = ("spare_c12_invx2_0", "Y")
    nets = {survey.other_net: survey.nets[survey.other_net] + [pin]}
    for name, pairs in survey.nets.items():
        if pin in pairs:
            nets[name] = [pair for pair in pairs if pair != pin] or None
    return {}, nets


def missing_cluster(survey):
    tag = f"{PREFIX}c11_"
    components = {name: None for name in survey.components if name.startswith(tag)}
    nets = {}
    chain_in = chain_out = None
    for name, pairs in survey.nets.items():
        kept = [pair for pair in pairs if not pair[0].startswith(tag)]
        if len(kept) == len(pairs):
            continue
        nets[name] = kept or None
        lost = {pin for inst, pin in pairs if inst.startswith(tag)}
        if kept and lost == {"SI"}:
            chain_in = name
        elif kept and lost == {"QN"}:
            chain_out = name

    # Join the scan chain around the cluster, so that only the count is wrong
    if chain_in and chain_out:
        nets[chain_in] = nets[chain_in] + nets[chain_out]
        nets[chain_out] = None
    return components, nets


def unplaced_spare(survey):
    name = "spare_c03_xor2x2_1"
    line, count = PLACEMENT.subn("+ UNPLACED", survey.components[name])
    if count != 1:
        sys.exit(f"spare-cases: no placement for {name}")
    return {name: line}, {}


def moved_spare(survey):
    name = "spare_c25_nor2x1_2"
    step = int(MOVE_UM * survey.units)
    line, count = PLACEMENT.subn(lambda m: f"+ FIXED ( {int(m.group(1)) + step} {m.group(2)} ) {m.group(3)}",
                                 survey.components[name])
    if count != 1:
        sys.exit(f"spare-cases: no placement for {name}")
    return {name: line}, {}


def flop_data_off_tie(survey):
    pin = ("spare_c30_sdfhx1_0", "D")
    net = survey.net_of(*pin)
    return {}, {net: [pair for pair in survey.nets[net] if pair != pin],
                survey.other_net: survey.nets[survey.other_net] + [pin]}


def tie_net_register(survey):
    net, register = survey.register_pin
    tie = survey.net_of("spare_c05_tie", "L")
    return {}, {net: [pair for pair in survey.nets[net] if pair != (register, "D")],
                tie: survey.nets[tie] + [(register, "D")]}


def flop_wrong_clock(survey):
    pin = ("spare_c00_sdfhx1_0", "CLK")
    net = survey.net_of(*pin)
    other = survey.net_of("spare_c05_sdfhx1_0", "CLK")
    return {}, {net: [pair for pair in survey.nets[net] if pair != pin], other: survey.nets[other] + [pin]}


DEF_CASES = [
    ("untied_gate_input", untied_gate_input, ["gate inputs"]),
    ("loaded_gate_output", loaded_gate_output, ["gate outputs"]),
    ("missing_cluster", missing_cluster, ["clusters", "count"]),
    ("unplaced_spare", unplaced_spare, ["placed"]),
    ("moved_spare", moved_spare, ["site box"]),
    ("flop_data_off_tie", flop_data_off_tie, ["flop data"]),
    ("tie_net_register", tie_net_register, ["tie loads"]),
    ("flop_wrong_clock", flop_wrong_clock, ["flop clocks"]),
]


def run_check(args, plan, layout, name, congestion=None):
    command = [sys.executable, args.checker, "--plan", plan, "--def", layout, "--start-def", args.start_def,
               "--json", os.path.join(args.out, f"{name}.json")]
    if congestion:
        command += ["--congestion", congestion]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, f"{name}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    failed = [line[len("FAIL  "):].split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    return result.returncode, failed


def judge(name, code, failed, expected, problems):
    rejected = code == 1 and failed == expected
    print(f"{'PASS' if rejected else 'FAIL'}  {name}: exit {code}, failed {', '.join(failed) or 'nothing'}"
          + ("" if rejected else f"; expected {', '.join(expected)}"), flush=True)
    if not rejected:
        problems.append(name)
    return rejected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="good layout with the spares placed")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--checker", default="scripts/check_spares.py")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # Check that the good layout passes
    code, failed = run_check(args, args.plan, args.layout, "good")
    print(f"{'PASS' if code == 0 and not failed else 'FAIL'}  good: exit {code}, "
          f"failed {', '.join(failed) or 'nothing'}", flush=True)
    if code != 0 or failed:
        problems.append("good")
    try:
        with open(os.path.join(args.out, "good.json")) as source:
            start_area = json.load(source)["area"]["start_um2"]
    except (OSError, ValueError, KeyError, TypeError):
        sys.exit("spare-cases: the good run gave no start area")

    # Check each bad layout
    print(f"surveying {args.layout}", flush=True)
    survey = Survey(args.layout)
    for name, change, expected in DEF_CASES:
        path = os.path.join(args.out, f"{name}.def")
        components, nets = change(survey)
        write_def(args.layout, path, components, nets)
        code, failed = run_check(args, args.plan, path, name)
        if judge(name, code, failed, expected, problems):
            os.remove(path)

    # Check each bad plan
    plans = [
        ("area_ceiling_low", "area_ceiling", f"{start_area - 10.0:.1f}", ["start area"]),
        ("max_distance_1um", "max_distance", "1.0", ["distance"]),
        ("rows_missing", "rows", None, ["plan"]),
    ]
    for name, key, value, expected in plans:
        path = os.path.join(args.out, f"{name}.tcl")
        write_plan(args.plan, path, key, value)
        code, failed = run_check(args, path, args.layout, name)
        judge(name, code, failed, expected, problems)

    # Check a crowded gcell on the first cluster
    spare = sorted(name for name in survey.components if name.startswith("spare_c00_"))[0]
    at = re.search(r"\( (-?\d+) (-?\d+) \)", survey.components[spare])
    x, y = int(at.group(1)) / survey.units, int(at.group(2)) / survey.units
    path = os.path.join(args.out, "crowded_cluster.rpt")
    with open(path, "w") as report_file:
        report_file.write("violation type: Horizontal congestion\n\tsrcs: net:spare_c00_low\n"
                          "\tcomment: capacity:10 usage:12 congestion:2\n"
                          f"\tbbox = ({x:.4f}, {y:.4f}) - ({x + 0.57:.4f}, {y + 0.57:.4f}) on Layer -\n")
    code, failed = run_check(args, args.plan, args.layout, "crowded_cluster", path)
    judge("crowded_cluster", code, failed, ["congestion"], problems)

    # Check that a missing layout fails
    code, failed = run_check(args, args.plan, os.path.join(args.out, "absent.def"), "missing_def")
    judge("missing_def", code, failed, ["def"], problems)

    if problems:
        print(f"spare-cases: FAIL ({', '.join(problems)})")
        return 1
    print("spare-cases: every bad input rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
