#!/usr/bin/env python3
"""Bad layouts for the spare check of a metal-only fix"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_cases import Survey, write_def  # noqa: E402


def move_pin(survey, pin, net):
    """Return the nets to change so that one pin leaves its net for another."""
    old = survey.net_of(*pin)
    if net not in survey.nets:
        sys.exit(f"spare-used-cases: {net} touches no spare in the good layout")
    return {old: [pair for pair in survey.nets[old] if pair != pin], net: survey.nets[net] + [pin]}


# Bad layouts
# Each returns the nets to change in a copy of the good DEF.

def unused_input_on_signal(survey):
    return move_pin(survey, ("spare_c05_aoi21x1_0", "A1"), "_035717_")


def used_pin_left_tied(survey):
    return move_pin(survey, ("spare_c05_nand2x1_0", "A"), "spare_c05_low")


def used_pin_on_moved_net(survey):
    return move_pin(survey, ("spare_c02_aoi21x1_0", "B"), "read_data_6")


def used_flop_other_clock(survey):
    return move_pin(survey, ("spare_c05_sdfhx1_1", "CLK"), survey.net_of("spare_c03_sdfhx1_0", "CLK"))


# Name, change, items that must fail, and the text that each failure must hold
DEF_CASES = [
    ("unused_input_on_signal", unused_input_on_signal, {"gate inputs": "spare_c05_aoi21x1_0/A1 on _035717_"}),
    ("used_pin_left_tied", used_pin_left_tied, {"edits": "spare_c05_nand2x1_0/A on spare_c05_low"}),
    ("used_pin_on_moved_net", used_pin_on_moved_net, {"edits": "spare_c02_aoi21x1_0/B on read_data_6"}),
    ("used_flop_other_clock", used_flop_other_clock, {"edits": "spare_c05_sdfhx1_1/CLK on ",
                                                      "flop clocks": "spare_c05_sdfhx1_1 clocked from reg_clk"}),
]


def run_check(args, layout, name, edits, before):
    command = [sys.executable, args.checker, "--plan", args.plan, "--def", layout, "--start-def", args.start_def,
               "--edits", edits, "--json", os.path.join(args.out, f"{name}.json")]
    if before:
        command += ["--before-def", before]
    for lef in args.lef:
        command += ["--lef", lef]
    print(f"checking {name}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, f"{name}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    failed = {}
    for line in result.stdout.splitlines():
        if line.startswith("FAIL  "):
            item, _, detail = line[len("FAIL  "):].partition(": ")
            failed[item] = detail
    return result.returncode, failed


def judge(name, code, failed, expected, problems):
    wrong = [f"{item} without '{text}'" for item, text in expected.items() if text not in failed.get(item, "")]
    rejected = code == 1 and sorted(failed) == sorted(expected) and not wrong
    detail = "; ".join(f"{item}: {text}" for item, text in failed.items()) or "nothing"
    print(f"{'PASS' if rejected else 'FAIL'}  {name}: exit {code}, failed {detail}"
          + ("" if rejected else f"; expected {', '.join(expected)}" + (f" ({'; '.join(wrong)})" if wrong else "")),
          flush=True)
    if not rejected:
        problems.append(name)
    return rejected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="good layout after the fix")
    parser.add_argument("--before-def", required=True, help="final layout that the fix was applied to")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--checker", default="scripts/check_spares.py")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # Check that the good layout passes
    code, failed = run_check(args, args.layout, "good", args.edits, args.before_def)
    print(f"{'PASS' if code == 0 and not failed else 'FAIL'}  good: exit {code}, "
          f"failed {', '.join(failed) or 'nothing'}", flush=True)
    if code != 0 or failed:
        problems.append("good")

    # Check each bad layout
    print(f"surveying {args.layout}", flush=True)
    survey = Survey(args.layout)
    for name, change, expected in DEF_CASES:
        path = os.path.join(args.out, f"{name}.def")
        write_def(args.layout, path, {}, change(survey))
        code, failed = run_check(args, path, name, args.edits, args.before_def)
        if judge(name, code, failed, expected, problems):
            os.remove(path)

    # Check that a pin the list moves later cannot be read without the layout before the fix
    code, failed = run_check(args, args.layout, "no_before_def", args.edits, None)
    judge("no_before_def", code, failed, {"edits": "needs --before-def"}, problems)

    # Check that a missing edit list fails, and with it the spares that the list would explain
    code, failed = run_check(args, args.layout, "missing_edits", os.path.join(args.out, "absent.tsv"),
                             args.before_def)
    judge("missing_edits", code, failed, {"edits": "absent.tsv", "gate inputs": "", "flop data": "",
                                          "gate outputs": ""}, problems)

    if problems:
        print(f"spare-used-cases: FAIL ({', '.join(problems)})")
        return 1
    print("spare-used-cases: every bad input rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
