#!/usr/bin/env python3
"""Loop report of the fifteen best-candidate registers of jaleo_me"""

import argparse
import json
import math
import os
import re
import sys
import textwrap

LISTS = ("BV", "TV", "pair")
PARTS = 5
KEY_BITS = 21


def fail(message):
    sys.exit(f"loop_report: {message}")


def read(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def number(data, *keys):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            return None
        data = data[key]
    if isinstance(data, bool) or not isinstance(data, (int, float)) or not math.isfinite(data):
        return None
    return float(data)


def by_register(report, path):
    found = {}
    for loop in report.get("loops", []):
        if isinstance(loop, dict) and "list" in loop and "part" in loop:
            found[(loop["list"], loop["part"])] = loop
    missing = [f"[{list_index}][{part}]" for list_index in range(len(LISTS)) for part in range(PARTS)
               if (list_index, part) not in found or found[(list_index, part)].get("flops") != KEY_BITS]
    if missing:
        fail(f"{path} lacks the registers {' '.join(missing)} with {KEY_BITS} flops each")
    return found


def signoff_slacks(folder):
    """Return {(list, part): (setup at SS, hold at FF)} from a sign-off run's functional timing, in ps."""
    slacks = {}
    for corner, side, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
        path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
        found = 0
        try:
            with open(path) as source:
                for line in source:
                    fields = line.rstrip("\n").split("\t")
                    if fields[:3] != ["slack", side, check] or len(fields) < 6:
                        continue
                    match = re.match(r"^u_best\.best_key\[(\d+)\]\S*/D$", fields[5])
                    if not match:
                        continue
                    loop = int(match.group(1)) // KEY_BITS
                    key = (loop // PARTS, loop % PARTS)
                    value = float(fields[4]) * 1000.0
                    entry = slacks.setdefault(key, [None, None])
                    index = 0 if check == "setup" else 1
                    entry[index] = value if entry[index] is None else min(entry[index], value)
                    found += 1
        except OSError as error:
            fail(f"cannot read the sign-off timing {path}: {error}")
        if found != len(LISTS) * PARTS * KEY_BITS:
            fail(f"{path} has {found} {check} slacks of loop data pins, not {len(LISTS) * PARTS * KEY_BITS}")
    return slacks


def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="layout figures at SS")
    parser.add_argument("--ff", required=True, help="layout figures at FF")
    parser.add_argument("--shift", required=True, help="layout figures at SS in the shift mode")
    parser.add_argument("--flat-ss", required=True, help="hand-off read-back at SS")
    parser.add_argument("--flat-ff", required=True, help="hand-off read-back at FF")
    parser.add_argument("--signoff", help="folder of a sign-off run of the same layout")
    parser.add_argument("--signoff-run", help="name of that sign-off run")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        fail("give the run name, such as RUN=route15")
    if args.signoff and not (args.signoff_run or "").strip():
        fail("give the sign-off run's name with its folder, such as SIGNOFF_RUN=signoff4")

    print(f"loop_report: reading {args.ss}, {args.ff}, {args.shift}, {args.flat_ss} and {args.flat_ff}", flush=True)
    layout = {"ss": read(args.ss), "ff": read(args.ff), "shift": read(args.shift)}
    flat = {"ss": read(args.flat_ss), "ff": read(args.flat_ff)}
    if {layout[corner].get("corner") for corner in ("ss", "ff")} != {"ss", "ff"} or \
            flat["ss"].get("corner") != "ss" or flat["ff"].get("corner") != "ff":
        fail("the reports are not of SS and FF")
    flow = {corner: by_register(layout[corner], getattr(args, corner)) for corner in ("ss", "ff")}
    shift = by_register(layout["shift"], args.shift)
    signoff = {corner: by_register(flat[corner], getattr(args, f"flat_{corner}")) for corner in ("ss", "ff")}
    period = number(layout["ss"], "period_ps")
    database = layout["ss"].get("database")
    if layout["ff"].get("database") != database or layout["shift"].get("database") != database:
        fail("the layout reports are of different databases")

    # Judge the loop paths and exceptions
    problems = []
    for key in flow["ss"]:
        name = f"best_key[{key[0]}][{key[1]}]"
        for corner in ("ss", "ff"):
            loop = flow[corner][key]
            if loop.get("loop_setup_kind") != "check" or loop.get("loop_hold_kind") != "check":
                problems.append(f"{name}: loop path not a register check at {corner.upper()}")
            if period is None or number(loop, "loop_setup_edge_ps") is None or \
                    abs(number(loop, "loop_setup_edge_ps") - period) > 0.01:
                problems.append(f"{name}: loop not captured one period later at {corner.upper()}")
            if loop.get("exceptions") != []:
                problems.append(f"{name}: exceptions at {corner.upper()}: {loop.get('exceptions')}")
        if shift[key].get("exceptions") != []:
            problems.append(f"{name}: exceptions in the shift mode: {shift[key].get('exceptions')}")
    for problem in problems:
        print(f"loop_report: {problem}", flush=True)

    # Clock offsets from the mean of every clk register
    def offsets(corner, side):
        mean = number(flat[corner], "clocks", "clk", f"register_{side}", "mean_ps")
        return {key: None if mean is None or number(loop, side, "mean_ps") is None
                else number(loop, side, "mean_ps") - mean for key, loop in signoff[corner].items()}

    offset_ss = offsets("ss", "late")
    offset_ff = offsets("ff", "early")

    flow_rows = []
    signoff_rows = []
    for list_index, list_name in enumerate(LISTS):
        for part in range(PARTS):
            key = (list_index, part)
            name = f"``best_key[{list_index}][{part}]`` {list_name} P{part}"
            ss, ff = flow["ss"][key], flow["ff"][key]
            flow_rows.append((name, show(number(ss, "setup_slack_ps")), show(number(ss, "loop_setup_slack_ps")),
                              show(number(ff, "hold_slack_ps")), show(number(ff, "loop_hold_slack_ps")),
                              show(number(ss, "offset_ps")), show(number(ff, "offset_ps"))))
            ss, ff = signoff["ss"][key], signoff["ff"][key]
            signoff_rows.append((name, show(number(ss, "setup_slack_ps")), show(number(ss, "hold_slack_ps")),
                                 show(number(ff, "setup_slack_ps")), show(number(ff, "hold_slack_ps")),
                                 show(offset_ss[key]), show(offset_ff[key])))

    def worst(figures, corner, field):
        values = [(number(loop, field), key) for key, loop in figures[corner].items()]
        if any(value is None for value, _ in values):
            fail(f"a loop register lacks {field} at {corner.upper()}")
        return min(values)

    flow_setup = worst(flow, "ss", "setup_slack_ps")
    flow_hold = worst(flow, "ff", "hold_slack_ps")
    signoff_setup = worst(signoff, "ss", "setup_slack_ps")
    signoff_hold = worst(signoff, "ff", "hold_slack_ps")
    all_offsets = [value for value in list(offset_ss.values()) + list(offset_ff.values()) if value is not None]
    if len(all_offsets) != 2 * len(LISTS) * PARTS:
        fail("a loop register lacks its clock arrival")

    def label(key):
        return f"``best_key[{key[0]}][{key[1]}]`` ({LISTS[key[0]]} P{key[1]})"

    def paragraph(text):
        return textwrap.wrap(text, 100) + [""]

    lines = [
        f".. Generated by scripts/loop_report.py from the layout sessions and the hand-off read-back of run "
        f"{args.run}; run make doc-loop-report to rebuild it.",
        "",
        "Loop report",
        "===========",
        "",
    ]
    lines += paragraph(
        "Each of the fifteen best-candidate registers (``u_best.best_key``, five partitions in each of the BV, "
        f"TV and pair lists, {KEY_BITS} flops each) feeds its 20-bit compare and select back into itself, and "
        f"the loop must close in one ``clk`` cycle of {period:g} ps. This report gives their slack on the final "
        f"layout of run {args.run}, in ps, with setup at SS and hold at FF as the targets bind them.")
    lines += paragraph(
        "No false path, multicycle path or path delay touches a best-candidate register in the functional or "
        "the shift mode, and every loop path is captured one ``clk`` period after its launch at SS and FF."
        if not problems else "The loop paths or their exceptions do not meet the target: " + "; ".join(problems)
        + ".")
    lines += paragraph(
        "No skew is scheduled on these registers. The tree builder balances them with every other ``clk`` "
        "register, and the offset columns give the mean clock arrival at the register's flops less the mean of "
        f"all ``clk`` registers (late at SS, early at FF), which stays within {max(abs(value) for value in all_offsets):.1f} "
        "ps.")
    lines += ["Sign-off extraction", "-------------------", ""]
    lines += paragraph(
        "These figures come from the hand-off read-back (``make handoff-check``): the routed netlist with the "
        "sign-off's extraction of the final layout, timed at each corner in OpenSTA with the stand-alone "
        "functional constraints. Slack is the worst of every path into the register's data pins.")
    lines += table(("register", "setup SS", "hold SS", "setup FF", "hold FF", "offset SS", "offset FF"), signoff_rows)
    lines.append("")
    lines += ["Flow extraction", "---------------", ""]
    lines += paragraph(
        "The layout sessions (``make report-layout``) extract the routes with the layout tool's own extraction, "
        "which is not the sign-off's. They also time the loop path alone, from the register back to itself, "
        "and list the exceptions that touch it.")
    lines += table(("register", "setup SS", "loop SS", "hold FF", "loop FF", "offset SS", "offset FF"), flow_rows)
    lines.append("")
    lines += ["Worst loop", "----------", ""]
    text = (
        f"On the sign-off extraction the worst setup slack at SS is {signoff_setup[0]:.1f} ps at "
        f"{label(signoff_setup[1])} and the worst hold slack at FF is {signoff_hold[0]:.1f} ps at "
        f"{label(signoff_hold[1])}. On the flow extraction they are {flow_setup[0]:.1f} ps at "
        f"{label(flow_setup[1])} and {flow_hold[0]:.1f} ps at {label(flow_hold[1])}.")
    if args.signoff:
        slacks = signoff_slacks(args.signoff)
        setup = min((values[0], key) for key, values in slacks.items())
        hold = min((values[1], key) for key, values in slacks.items())
        text += (f" The sign-off run {args.signoff_run} times the same data pins at {setup[0]:.1f} ps setup at "
                 f"{label(setup[1])} and {hold[0]:.1f} ps hold at {label(hold[1])}.")
    lines += paragraph(text)

    with open(args.output, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    print(f"loop_report: worst setup {signoff_setup[0]:.1f} ps, hold {signoff_hold[0]:.1f} ps on the sign-off "
          f"extraction; wrote {args.output}", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
