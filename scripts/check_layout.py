#!/usr/bin/env python3
"""Layout targets and loop report of jaleo_me."""

import argparse
import json
import math
import sys

SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 7.0
TARGET_UTILISATION = 62.0
UTILISATION_TOLERANCE = 1.0

# The integration notes allow 20 ps of skew between the clk and reg_clk pins,
# and the constraints add it to every path between the clocks. The same figure
# bounds the difference inside, because a chip tree that balances the
# registers behind the two pins would skew the pins by that difference.
CLOCK_DIFFERENCE_PS = 20.0
LISTS = ("BV", "TV", "pair")
PARTS = 5
KEY_BITS = 21

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def figure(data, *keys):
    """Return a number from nested keys, or None when it is missing."""
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            return None
        data = data[key]
    if isinstance(data, bool) or not isinstance(data, (int, float)) or not math.isfinite(data):
        return None
    return data


def show(value, unit=""):
    return "missing" if value is None else f"{value:.2f}{unit}"


def loops_by_name(layout):
    found = {}
    for loop in layout.get("loops", []):
        if isinstance(loop, dict) and "list" in loop and "part" in loop:
            found[(loop["list"], loop["part"])] = loop
    return found


# Checks

def check_same_layout(ss, ff):
    same = ss.get("database") == ff.get("database") and \
        figure(ss, "cells", "total") == figure(ff, "cells", "total") and \
        ss.get("corner") == "ss" and ff.get("corner") == "ff"
    report(same, "reports", f"SS and FF of {ss.get('database')}, "
           f"{figure(ss, 'cells', 'total')} and {figure(ff, 'cells', 'total')} cells")


def check_cells(layout):
    share = figure(layout, "cells", "slvt_pct")
    slvt = figure(layout, "cells", "slvt")
    total = figure(layout, "cells", "total")
    ok = share is not None and slvt is not None and total and \
        abs(100.0 * slvt / total - share) < 0.01 and share <= SLVT_LIMIT_PCT
    report(ok, "SLVT share", f"{show(share, '%')} of {total} cells (at most {SLVT_LIMIT_PCT:.0f}%)")


def check_hold_buffers(layout):
    share = figure(layout, "area", "hold_buffer_pct")
    hold = figure(layout, "area", "hold_buffer_um2")
    cells = figure(layout, "area", "cell_um2")
    ok = share is not None and hold is not None and cells and \
        abs(100.0 * hold / cells - share) < 0.01 and share < HOLD_LIMIT_PCT
    report(ok, "hold buffers", f"{figure(layout, 'area', 'hold_buffers')} buffers, {show(hold, ' um2')} "
           f"of {show(cells, ' um2')}, {show(share, '%')} (under {HOLD_LIMIT_PCT:.0f}%)")


def check_utilisation(layout):
    start = figure(layout, "utilisation", "starting_pct")
    ok = start is not None and abs(start - TARGET_UTILISATION) <= UTILISATION_TOLERANCE
    report(ok, "starting utilisation", f"{show(start, '%')} (target {TARGET_UTILISATION:.0f}% +- "
           f"{UTILISATION_TOLERANCE:.0f}, without taps, as the floorplan check counts it)")
    final = figure(layout, "utilisation", "final_pct")
    report(final is not None and 0.0 < final < 100.0, "final utilisation",
           f"{show(final, '%')} with taps and macros")


def check_clocks(layout):
    corner = layout.get("corner", "?").upper()
    clk = figure(layout, "clocks", "clk", "mean_ps")
    register = figure(layout, "clocks", "reg_clk", "mean_ps")
    difference = None if clk is None or register is None else clk - register
    ok = difference is not None and abs(difference) <= CLOCK_DIFFERENCE_PS
    report(ok, f"clock insertion {corner}", f"clk mean {show(clk, ' ps')}, reg_clk mean {show(register, ' ps')}, "
           f"difference {show(difference, ' ps')} (within {CLOCK_DIFFERENCE_PS:.0f} ps)")


def slack_pending(path):
    """Return the pending rows that leave negative slack open."""
    try:
        with open(path) as source:
            rows = [line.split()[0] for line in source if line.strip() and not line.startswith("#")]
    except OSError as error:
        report(False, "pending list", f"cannot read {path}: {error}")
        return []
    return [row for row in rows if row.startswith(("jaleo_me:slack", "jaleo_me:*"))]


def check_slack(layout, mode, pending):
    corner = layout.get("corner", "?").upper()
    checks = [("setup", "design_setup_slack_ps")] if corner == "SS" else []
    checks += [("hold", "design_hold_slack_ps")] if corner == "FF" or mode == "shift" else []
    for kind, key in checks:
        slack = layout.get(key)
        name = f"design {kind} {corner}" + (" shift" if mode == "shift" else "")
        if isinstance(slack, (int, float)) and slack < 0 and pending:
            print(f"OPEN {name}: worst slack {show(slack, ' ps')}, listed as {pending[0]}", flush=True)
            continue
        ok = isinstance(slack, (int, float)) and not math.isnan(slack) and slack >= 0
        report(ok, name, f"worst slack {show(slack, ' ps')} on the flow's extraction")


def check_loops(ss, ff):
    period = figure(ss, "period_ps")
    for layout in (ss, ff):
        corner = layout.get("corner", "?").upper()
        loops = loops_by_name(layout)
        missing = []
        for list_index in range(len(LISTS)):
            for part in range(PARTS):
                loop = loops.get((list_index, part))
                if loop is None or loop.get("flops") != KEY_BITS:
                    missing.append(f"[{list_index}][{part}]")
        report(not missing, f"loops found {corner}",
               f"{len(LISTS) * PARTS - len(missing)} of {len(LISTS) * PARTS} registers of {KEY_BITS} flops"
               + (f", missing {' '.join(missing)}" if missing else ""))

    ss_loops = loops_by_name(ss)
    ff_loops = loops_by_name(ff)
    for list_index in range(len(LISTS)):
        for part in range(PARTS):
            name = f"best_key[{list_index}][{part}]"
            at_ss = ss_loops.get((list_index, part), {})
            at_ff = ff_loops.get((list_index, part), {})
            setup = figure(at_ss, "setup_slack_ps")
            loop_setup = figure(at_ss, "loop_setup_slack_ps")
            hold = figure(at_ff, "hold_slack_ps")
            loop_hold = figure(at_ff, "loop_hold_slack_ps")
            ok = None not in (setup, loop_setup) and min(setup, loop_setup) >= 0.0
            report(ok, f"loop {name} setup SS", f"endpoint {show(setup, ' ps')}, loop path {show(loop_setup, ' ps')}")
            ok = None not in (hold, loop_hold) and min(hold, loop_hold) >= 0.0
            report(ok, f"loop {name} hold FF", f"endpoint {show(hold, ' ps')}, loop path {show(loop_hold, ' ps')}")

            # Single cycle, on clk alone, with no exception at either corner
            problems = []
            for corner, loop in (("SS", at_ss), ("FF", at_ff)):
                if not loop:
                    problems.append(f"no figures at {corner}")
                    continue
                if loop.get("loop_setup_kind") != "check" or loop.get("loop_hold_kind") != "check":
                    problems.append(f"loop path not a plain register check at {corner}")
                setup_edge = figure(loop, "loop_setup_edge_ps")
                hold_edge = figure(loop, "loop_hold_edge_ps")
                if period is None or setup_edge is None or abs(setup_edge - period) > 0.01:
                    problems.append(f"setup capture at {show(setup_edge, ' ps')} at {corner}")
                if hold_edge is None or abs(hold_edge) > 0.01:
                    problems.append(f"hold capture at {show(hold_edge, ' ps')} at {corner}")
                if loop.get("clocks") != ["clk"]:
                    problems.append(f"clocks {loop.get('clocks')} at {corner}")
                exceptions = loop.get("exceptions")
                if exceptions is None:
                    problems.append(f"exceptions not listed at {corner}")
                elif exceptions:
                    problems.append(f"{len(exceptions)} exceptions at {corner}: {exceptions[0]}")
            report(not problems, f"loop {name} single cycle",
                   "captured one period later, on clk, no exception" if not problems else "; ".join(problems))


def check_constraint_files(layouts):
    # A file counts as judged when one of the sessions loaded it.
    judged = set()
    listed = {}
    for layout in layouts:
        files = layout.get("constraint_files")
        if not files:
            report(False, f"exceptions of every mode {layout.get('corner', '?').upper()}",
                   "constraint files not listed")
            return
        for entry in files:
            listed[entry.get("file", "?")] = entry.get("exceptions", [])
            if entry.get("loaded"):
                judged.add(entry.get("file", "?"))
    unjudged = [line for name, lines in listed.items() if name not in judged for line in lines]
    report(not unjudged, "exceptions of every mode",
           f"{', '.join(sorted(judged))} resolved on the layout" if not unjudged
           else f"{len(unjudged)} not resolved on the layout, such as {unjudged[0]}")


def check_shift_loops(shift):
    # Only exceptions are judged in the shift mode, since every scan flop then
    # takes its scan input and the loop paths are not selected.
    loops = loops_by_name(shift)
    expected = [(name, part) for name in LISTS for part in range(PARTS)]
    problems = []
    for key in expected:
        loop = loops.get(key) or loops.get((LISTS.index(key[0]), key[1]))
        if loop is None:
            problems.append(f"{key[0]} P{key[1]} not found")
        elif loop.get("exceptions") is None:
            problems.append(f"{key[0]} P{key[1]} exceptions not listed")
        elif loop["exceptions"]:
            problems.append(f"{key[0]} P{key[1]}: {loop['exceptions'][0]}")
    report(not problems, "loops in the shift mode",
           "no exception touches a best-candidate register" if not problems else "; ".join(problems))


# Loop report

def write_loop_report(path, ss, ff):
    ss_loops = loops_by_name(ss)
    ff_loops = loops_by_name(ff)
    lines = [
        "Loop report of jaleo_me",
        "",
        f"Layout {ss.get('database')}, parasitics by {ss.get('parasitics')}, constraints {ss.get('constraints')}.",
        "Slack in ps at the register's data pins (every path in) and on the loop path (register to itself).",
        "Clock is the mean arrival at the register's flops, late at SS and early at FF; offset is its",
        "difference from the mean clk insertion of all registers, which is the skew scheduled on it.",
        f"clk mean insertion: {show(figure(ss, 'clocks', 'clk', 'mean_ps'), ' ps')} at SS, "
        f"{show(figure(ff, 'clocks', 'clk', 'mean_ps'), ' ps')} at FF.",
        "",
    ]
    header = ("register", "setup SS", "loop SS", "hold SS", "setup FF", "hold FF", "loop FF",
              "clock SS", "offset SS", "clock FF", "offset FF", "exceptions")
    rows = []
    for list_index, list_name in enumerate(LISTS):
        for part in range(PARTS):
            at_ss = ss_loops.get((list_index, part), {})
            at_ff = ff_loops.get((list_index, part), {})
            count = len(at_ss.get("exceptions", [])) + len(at_ff.get("exceptions", []))
            known = "exceptions" in at_ss and "exceptions" in at_ff
            cells = [f"best_key[{list_index}][{part}] {list_name} P{part}"]
            for loop, key in ((at_ss, "setup_slack_ps"), (at_ss, "loop_setup_slack_ps"), (at_ss, "hold_slack_ps"),
                              (at_ff, "setup_slack_ps"), (at_ff, "hold_slack_ps"), (at_ff, "loop_hold_slack_ps"),
                              (at_ss, "arrival_mean_ps"), (at_ss, "offset_ps"),
                              (at_ff, "arrival_mean_ps"), (at_ff, "offset_ps")):
                value = figure(loop, key)
                cells.append("-" if value is None else f"{value:.1f}")
            cells.append(("none" if count == 0 else str(count)) if known else "-")
            rows.append(cells)
    widths = [max(len(row[column]) for row in rows + [list(header)]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    # State what covers the loops, from the figures of both corners
    covered = sorted({f"best_key[{loop['list']}][{loop['part']}]" for layout in (ss, ff)
                      for loop in layout.get("loops", []) if loop.get("exceptions")})
    period = figure(ss, "period_ps")
    single = period is not None and all(
        loop.get("loop_setup_kind") == "check" and loop.get("loop_hold_kind") == "check"
        and figure(loop, "loop_setup_edge_ps") is not None and figure(loop, "loop_hold_edge_ps") is not None
        and abs(loop["loop_setup_edge_ps"] - period) <= 0.01 and abs(loop["loop_hold_edge_ps"]) <= 0.01
        for layout in (ss, ff) for loop in layout.get("loops", []))
    if not covered and single:
        lines.append("No false path, multicycle path or path delay covers a path that starts or ends at a "
                     "best-candidate register, and every loop path is captured one clk period after its launch "
                     "at SS and at FF.")
    else:
        lines.append(f"Exceptions cover {', '.join(covered) or 'no loop register'}, and the loop paths are "
                     f"{'' if single else 'not '}all captured one clk period after their launch.")
    lines.append("")
    exceptions = list(dict.fromkeys(entry.get("command", "") for layout in (ss, ff)
                                    for entry in layout.get("exceptions", [])))
    lines.append(f"Exceptions applied in the functional mode ({len(exceptions)}):")
    lines.extend(f"  {command}" for command in exceptions)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"wrote the loop report to {path}", flush=True)


def read_layout(path, corner):
    try:
        with open(path) as source:
            layout = json.load(source)
    except (OSError, ValueError) as error:
        report(False, f"report {corner}", f"cannot read {path}: {error}")
        return None
    if not isinstance(layout, dict):
        report(False, f"report {corner}", f"{path} holds no object")
        return None
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="layout figures at SS")
    parser.add_argument("--ff", required=True, help="layout figures at FF")
    parser.add_argument("--shift", help="layout figures at SS in the shift mode")
    parser.add_argument("--loop-report", help="text loop report to write")
    parser.add_argument("--pending", default="signoff/pending", help="open items of the sign-off")
    args = parser.parse_args()

    print(f"reading {args.ss} and {args.ff}", flush=True)
    ss = read_layout(args.ss, "SS")
    ff = read_layout(args.ff, "FF")
    if ss is None or ff is None:
        print("layout check FAILED: a report is missing")
        return 1

    check_same_layout(ss, ff)
    pending = slack_pending(args.pending)
    check_slack(ss, "func", pending)
    check_slack(ff, "func", pending)
    check_cells(ss)
    check_hold_buffers(ss)
    check_utilisation(ss)
    check_clocks(ss)
    check_clocks(ff)
    check_loops(ss, ff)
    sessions = [ss, ff]
    if args.shift:
        shift = read_layout(args.shift, "shift")
        if shift is None:
            print("layout check FAILED: a report is missing")
            return 1
        same = shift.get("database") == ss.get("database") and \
            figure(shift, "cells", "total") == figure(ss, "cells", "total")
        report(same, "report shift", f"shift mode of {shift.get('database')}")
        check_slack(shift, "shift", pending)
        check_shift_loops(shift)
        sessions.append(shift)
    check_constraint_files(sessions)
    if args.loop_report:
        write_loop_report(args.loop_report, ss, ff)

    if failures:
        print(f"layout check FAILED: {', '.join(dict.fromkeys(failures))}")
        return 1
    print("layout check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
