#!/usr/bin/env python3
"""Good and bad reports for the layout check."""

import argparse
import json
import os
import subprocess
import sys

PERIOD_PS = 740.7
LISTS = 3
PARTS = 5
KEY_BITS = 21


def loop_figures(corner, list_index, part):
    """Figures of one loop register that meet every target."""
    late = corner == "ss"
    return {
        "list": list_index,
        "part": part,
        "name": f"u_best.best_key[{list_index}][{part}]",
        "flops": KEY_BITS,
        "setup_slack_ps": 60.0 + 5 * part if late else 350.0,
        "hold_slack_ps": 50.0 if late else 20.0 + part,
        "loop_setup_slack_ps": 90.0 + 5 * part if late else 380.0,
        "loop_setup_edge_ps": PERIOD_PS,
        "loop_setup_kind": "check",
        "loop_hold_slack_ps": 80.0 if late else 40.0,
        "loop_hold_edge_ps": 0.0,
        "loop_hold_kind": "check",
        "clocks": ["clk"],
        "arrival_min_ps": 330.0 if late else 178.0,
        "arrival_mean_ps": 331.0 if late else 178.5,
        "arrival_max_ps": 332.0 if late else 179.0,
        "offset_ps": -4.0 if late else -0.5,
        "exceptions": [],
    }


def good_report(corner):
    late = corner == "ss"
    clk_mean = 335.0 if late else 179.0
    return {
        "design": "jaleo_me",
        "corner": corner,
        "database": "tests/cases/good.odb",
        "floorplan": "tests/cases/good_floorplan.def",
        "constraints": "constraints/func.sdc",
        "parasitics": "extract_parasitics with rcx_patterns.rules",
        "arrival": "late" if late else "early",
        "period_ps": PERIOD_PS,
        "design_setup_slack_ps": 4.0 if late else 200.0,
        "design_hold_slack_ps": 12.0 if late else 7.0,
        "cells": {"total": 80000, "lvt": 12000, "rvt": 63000, "slvt": 5000, "other": 0, "slvt_pct": 6.25},
        "area": {"cell_um2": 14000.0, "tap_um2": 200.0, "macro_um2": 19000.0, "core_um2": 51000.0,
                 "hold_buffers": 4000, "hold_buffer_um2": 350.0, "hold_buffer_pct": 2.5},
        "utilisation": {"final_pct": 65.1, "final_without_taps_pct": 64.7, "starting_pct": 62.0,
                        "starting_with_taps_pct": 62.4, "starting_cell_um2": 12620.0,
                        "starting_tap_um2": 200.0, "starting_macro_um2": 19000.0, "starting_core_um2": 51000.0},
        "clocks": {
            "clk": {"registers": 20000, "min_ps": clk_mean - 12, "mean_ps": clk_mean, "max_ps": clk_mean + 13,
                    "spread_ps": 25.0, "srams": [{"pin": "u_fill.g_ibc[0].sram.macro/clk", "arrival_ps": clk_mean - 60}]},
            "reg_clk": {"registers": 217, "min_ps": clk_mean + 5, "mean_ps": clk_mean + 8, "max_ps": clk_mean + 12,
                        "spread_ps": 7.0, "srams": []},
        },
        "clock_mean_difference_ps": -8.0,
        "constraint_files": [
            {"file": "constraints/func.sdc", "loaded": True,
             "exceptions": ["func.sdc:99: set_false_path -hold -from [get_ports rst_n]"]},
            {"file": "constraints/shift.sdc", "loaded": False, "exceptions": []},
        ],
        "exceptions": [{"command": "set_false_path -hold -from [list [get_ports {rst_n}]]", "loops": []}],
        "loops": [loop_figures(corner, list_index, part) for list_index in range(LISTS) for part in range(PARTS)],
    }


# Bad cases
# Each changes the good pair in one respect, and names every check that must
# reject it.

def slvt_share(ss, ff):
    for report in (ss, ff):
        report["cells"].update(rvt=36000, slvt=32000, slvt_pct=40.0)


def hold_buffers(ss, ff):
    for report in (ss, ff):
        report["area"].update(hold_buffers=12800, hold_buffer_um2=1120.0, hold_buffer_pct=8.0)


def missing_loop(ss, ff):
    for report in (ss, ff):
        report["loops"] = [loop for loop in report["loops"] if (loop["list"], loop["part"]) != (1, 3)]


def negative_setup(ss, ff):
    ss["loops"][7]["loop_setup_slack_ps"] = -3.5


def negative_hold(ss, ff):
    ff["loops"][12]["hold_slack_ps"] = -1.2


def loop_exception(ss, ff):
    command = "set_multicycle_path 2 -setup -to [get_pins {u_best.best_key[107]$_SDFFE_PP1P_/D}]"
    ff["loops"][5]["exceptions"] = [command]
    ff["exceptions"].append({"command": command, "loops": ["1.0"]})


def clock_difference(ss, ff):
    ff["clocks"]["reg_clk"]["mean_ps"] = ff["clocks"]["clk"]["mean_ps"] + 24.0


def starting_utilisation(ss, ff):
    for report in (ss, ff):
        report["utilisation"]["starting_pct"] = 63.4


def shift_exception(ss, ff):
    for report in (ss, ff):
        report["constraint_files"][1]["exceptions"] = ["shift.sdc:40: set_false_path -to [get_ports {res_data[*]}]"]


def negative_design_setup(ss, ff):
    ss["design_setup_slack_ps"] = -2.5


def negative_design_hold(ss, ff):
    ff["design_hold_slack_ps"] = -0.8


def missing_design_slack(ss, ff):
    del ss["design_setup_slack_ps"]


def missing_final_utilisation(ss, ff):
    for report in (ss, ff):
        del report["utilisation"]["final_pct"]


CASES = [
    ("slvt_share_40", slvt_share, ["SLVT share"]),
    ("hold_buffers_8", hold_buffers, ["hold buffers"]),
    ("missing_loop", missing_loop, ["loops found SS", "loops found FF", "loop best_key[1][3] setup SS",
                                    "loop best_key[1][3] hold FF", "loop best_key[1][3] single cycle"]),
    ("negative_loop_setup", negative_setup, ["loop best_key[1][2] setup SS"]),
    ("negative_loop_hold", negative_hold, ["loop best_key[2][2] hold FF"]),
    ("loop_exception", loop_exception, ["loop best_key[1][0] single cycle"]),
    ("clock_difference_24", clock_difference, ["clock insertion FF"]),
    ("starting_utilisation_63", starting_utilisation, ["starting utilisation"]),
    ("shift_mode_exception", shift_exception, ["exceptions of every mode"]),
    ("missing_final_utilisation", missing_final_utilisation, ["final utilisation"]),
    ("negative_design_setup", negative_design_setup, ["design setup SS"]),
    ("negative_design_hold", negative_design_hold, ["design hold FF"]),
    ("missing_design_slack", missing_design_slack, ["design setup SS"]),
]


def write_pair(folder, name, ss, ff):
    paths = []
    for corner, report in (("ss", ss), ("ff", ff)):
        path = os.path.join(folder, f"{name}_{corner}.json")
        with open(path, "w") as output:
            json.dump(report, output, indent=2)
        paths.append(path)
    return paths


def run_check(checker, paths):
    result = subprocess.run([sys.executable, checker, "--ss", paths[0], "--ff", paths[1]],
                            capture_output=True, text=True)
    failed = [line[len("FAIL "):].split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the generated reports")
    parser.add_argument("--checker", default="scripts/check_layout.py")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # Check that the good pair passes, so that each bad case fails for its own defect
    paths = write_pair(args.out, "good", good_report("ss"), good_report("ff"))
    code, failed = run_check(args.checker, paths)
    print(f"good: exit {code}, {'no failures' if not failed else 'failed ' + ', '.join(failed)}", flush=True)
    if code != 0 or failed:
        problems.append("good")

    # Check that each bad pair is rejected for its defect alone
    for name, change, expected in CASES:
        ss = good_report("ss")
        ff = good_report("ff")
        change(ss, ff)
        code, failed = run_check(args.checker, write_pair(args.out, name, ss, ff))
        rejected = code == 1 and failed == expected
        print(f"{name}: exit {code}, failed {', '.join(failed) or 'nothing'}; "
              f"{'rejected as expected' if rejected else 'expected ' + ', '.join(expected)}", flush=True)
        if not rejected:
            problems.append(name)

    if problems:
        print(f"layout cases FAILED: {', '.join(problems)}")
        return 1
    print(f"layout cases passed: the good pair and {len(CASES)} bad pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
