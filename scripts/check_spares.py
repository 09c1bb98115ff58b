#!/usr/bin/env python3
"""Spare cells of release 1.3 and its metal-only fixes"""

import argparse
import json
import math
import re
import sys
from collections import Counter

PLAN_KEYS = ("cluster", "tie", "prefix", "sites", "rows", "max_distance", "area_ceiling")
PLAN_LINE = re.compile(r"^set\s+spare_plan\(([A-Za-z0-9_]+)\)\s+(.*)$")
TRAILING_COMMENT = re.compile(r"\s*;\s*#.*$")
PLACED = ("PLACED", "FIXED", "FIRM")
STATUSES = PLACED + ("COVER", "UNPLACED")
NO_FUNCTION = ("TAPCELL", "FILLER", "DECAP")
FLOP_PINS = ("CLK", "SE", "SI", "QN")
STITCHED_PINS = ("SI", "QN")
SITE_MARGIN_UM = 12.0
NEAR_UM = 25.0
LISTED = 5
EDIT_FIELDS = {"net": 1, "connect": 3, "move": 3, "register": 2}

failures = []
pin_lists = {}


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)


def plain(name):
    return name.replace("\\", "")


def short(master):
    return master.split("_ASAP7")[0]


def listing(problems):
    shown = "; ".join(problems[:LISTED])
    more = len(problems) - LISTED
    return f"{shown}; and {more} more" if more > 0 else shown


# Plan

def read_plan(path):
    """Return the plan by key, or None when it cannot be read."""
    print(f"reading plan {path}", flush=True)
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        report(False, "plan", f"{path}: {error}")
        return None

    # Split the file into set statements
    words = {}
    problems = []
    open_key = None
    for number, text in enumerate(lines, 1):
        line = text.strip()
        if open_key is not None:
            body, closed, rest = line.partition("}")
            if "{" in body or "#" in body:
                problems.append(f"line {number}: nested brace or comment inside {open_key}")
            words[open_key].extend(body.split())
            if closed:
                if TRAILING_COMMENT.sub("", rest).strip():
                    problems.append(f"line {number}: text after the closing brace of {open_key}")
                open_key = None
            continue
        if not line or line.startswith("#"):
            continue
        line = TRAILING_COMMENT.sub("", line)
        match = PLAN_LINE.match(line)
        if not match:
            problems.append(f"line {number}: not a spare_plan setting: {line[:50]}")
            continue
        key, value = match.groups()
        if key in words:
            problems.append(f"line {number}: {key} set twice")
        if value.startswith("{"):
            body, closed, rest = value[1:].partition("}")
            words[key] = body.split()
            if closed and rest.strip():
                problems.append(f"line {number}: text after the closing brace of {key}")
            if not closed:
                open_key = key
        elif len(value.split()) == 1 and not set(value) & set('{}"[]$'):
            words[key] = [value]
        else:
            problems.append(f"line {number}: {key} is neither a word nor a braced list")
    if open_key is not None:
        problems.append(f"{open_key}: no closing brace")

    # Convert each key
    plan = {}
    for key in PLAN_KEYS:
        if key not in words:
            problems.append(f"{key} missing")
            continue
        try:
            plan[key] = convert(key, words[key])
        except ValueError as error:
            problems.append(f"{key}: {error}")
    if problems:
        report(False, "plan", f"{path}: {listing(problems)}")
        return None
    cells = sum(count for _, count in plan["cluster"])
    report(True, "plan", f"{len(plan['sites'])} sites of {cells} cells and a {plan['tie']}, prefix {plan['prefix']}, "
           f"{plan['rows']} rows, {plan['max_distance']} um, {plan['area_ceiling']} um2")
    return plan


def convert(key, words):
    if key in ("tie", "prefix"):
        if len(words) != 1:
            raise ValueError(f"one word expected, found {len(words)}")
        return words[0]
    if key in ("rows", "max_distance", "area_ceiling"):
        if len(words) != 1:
            raise ValueError(f"one number expected, found {len(words)} words")
        value = int(words[0]) if key == "rows" else float(words[0])
        if not math.isfinite(value) or value <= 0:
            raise ValueError(f"{words[0]} is not positive")
        return value
    if key == "cluster":
        if not words or len(words) % 2:
            raise ValueError("master and count pairs expected")
        pairs = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
        if any(count <= 0 for _, count in pairs) or len({master for master, _ in pairs}) != len(pairs):
            raise ValueError("a count is not positive or a master is listed twice")
        return pairs
    if not words or len(words) % 3:
        raise ValueError("x, y and clock triples expected")
    return [(float(words[i]), float(words[i + 1]), words[i + 2]) for i in range(0, len(words), 3)]


# Library

def read_lefs(paths):
    """Return size, class and pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        print(f"reading LEF {path}", flush=True)
        found = 0
        try:
            with open(path) as source:
                macro = pin = None
                for line in source:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        name = words[1]
                        macro = masters[name] = {"size": None, "block": False, "pins": {}}
                        pin = None
                        found += 1
                    elif macro is None:
                        continue
                    elif words[0] == "END" and len(words) > 1 and words[1] == name:
                        macro = None
                    elif words[0] == "PIN" and len(words) > 1:
                        pin = macro["pins"][words[1]] = {"direction": None, "use": "SIGNAL"}
                    elif pin is not None and words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif pin is not None and words[0] == "USE":
                        pin["use"] = words[1]
                    elif pin is None and words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif pin is None and words[0] == "CLASS":
                        macro["block"] = words[1] == "BLOCK"
        except (OSError, ValueError, IndexError) as error:
            report(False, "lef", f"{path}: {error}")
            continue
        if not found:
            report(False, "lef", f"{path} holds no macro")
        print(f"read {found} masters from {path}", flush=True)
    return masters


def pins_of(masters, master, direction):
    key = (master, direction)
    if key not in pin_lists:
        pin_lists[key] = [name for name, pin in masters[master]["pins"].items()
                          if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]
    return pin_lists[key]


# Layout

def read_def(path, with_nets):
    """Return units, components and nets, or None."""
    print(f"reading DEF {path}", flush=True)
    layout = {"units": None, "components": {}, "nets": {}, "pin_nets": {}, "declared": {}, "net_count": 0}
    problems = []
    try:
        with open(path) as source:
            section = None
            state = "between"
            statement = []
            depth = 0
            for line in source:
                if section is None:
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout["units"] = int(words[3])
                    elif words[:1] in (["COMPONENTS"], ["NETS"]):
                        section = words[0]
                        layout["declared"][section] = int(words[1])
                    continue

                # Skip routing, which follows the connections
                if state == "tail" and ";" not in line:
                    continue
                words = line.split()
                if state == "between" and words[:2] == ["END", section]:
                    finished = section
                    section = None
                    if finished == "COMPONENTS" and not with_nets:
                        break
                    continue
                for word in words:
                    if word == ";":
                        if section == "COMPONENTS":
                            add_component(layout, statement, problems)
                        else:
                            add_net(layout, statement, problems)
                        statement = []
                        state = "between"
                        depth = 0
                    elif state == "between":
                        statement = [word]
                        state = "body"
                    elif state == "body":
                        if section == "NETS" and word == "+" and depth == 0:
                            state = "tail"
                            continue
                        depth += (word == "(") - (word == ")")
                        statement.append(word)
            if section is not None or state != "between":
                problems.append(f"file ends inside {section or 'a statement'}")
    except OSError as error:
        report(False, "def", f"{path}: {error}")
        return None
    except (ValueError, IndexError) as error:
        problems.append(str(error))

    # Compare with the declared counts
    if layout["units"] is None:
        problems.append("no UNITS DISTANCE MICRONS")
    wanted = ("COMPONENTS", "NETS") if with_nets else ("COMPONENTS",)
    found = {"COMPONENTS": len(layout["components"]), "NETS": layout["net_count"]}
    for section in wanted:
        if section not in layout["declared"]:
            problems.append(f"no {section} section")
        elif layout["declared"][section] != found[section]:
            problems.append(f"{section} declares {layout['declared'][section]}, {found[section]} read")
    if problems:
        report(False, "def", f"{path}: {listing(problems)}")
        return None
    print(f"read {len(layout['components'])} components" +
          (f" and {layout['net_count']} nets" if with_nets else "") + f" from {path}", flush=True)
    return layout


def add_component(layout, words, problems):
    if len(words) < 3 or words[0] != "-":
        problems.append(f"component statement not understood: {' '.join(words[:6])}")
        return
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for i, word in enumerate(words):
        if word == "+" and i + 1 < len(words) and words[i + 1] in STATUSES:
            status = words[i + 1]
            if status != "UNPLACED":
                if words[i + 2] != "(" or words[i + 5] != ")":
                    problems.append(f"placement of {plain(name)} not understood")
                    return
                x, y, orient = int(words[i + 3]), int(words[i + 4]), words[i + 6]
    if name in layout["components"]:
        problems.append(f"component {plain(name)} listed twice")
    layout["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}


def add_net(layout, words, problems):
    if len(words) < 2 or words[0] != "-":
        problems.append(f"net statement not understood: {' '.join(words[:6])}")
        return
    layout["net_count"] += 1
    name = words[1]
    connections = []
    i = 2
    while i < len(words):
        if words[i] != "(" or i + 3 >= len(words):
            problems.append(f"connection of net {plain(name)} not understood")
            return
        try:
            close = words.index(")", i)
        except ValueError:
            close = -1
        if close < i + 3:
            problems.append(f"connection of net {plain(name)} not understood")
            return
        connections.append((words[i + 1], words[i + 2]))
        i = close + 1

    layout["nets"][name] = connections
    for inst, pin in connections:
        if inst == "*":
            continue
        if (inst, pin) in layout["pin_nets"]:
            problems.append(f"{plain(inst)}/{pin} on nets {plain(layout['pin_nets'][(inst, pin)])} and {plain(name)}")
        layout["pin_nets"][(inst, pin)] = name


def cell_box(component, masters, units):
    """Return x0 y0 x1 y1 of a placed component in um."""
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return x0, y0, x0 + width, y0 + height


def is_fill(master):
    return master.startswith(NO_FUNCTION)


def cell_area(masters, master):
    width, height = masters[master]["size"]
    return width * height


# Checks

def check_masters(masters, layouts, plan):
    needed = {master for master, _ in plan["cluster"]} | {plan["tie"]}
    for layout in layouts:
        needed |= {component["master"] for component in layout["components"].values()}
    missing = sorted(master for master in needed if master not in masters or masters[master]["size"] is None)
    report(not missing, "masters", f"{len(needed)} masters in use, " +
           (f"not in the LEF files: {listing(missing)}" if missing else "every one in the LEF files"))
    return not missing


def group_clusters(plan, layout):
    """Return the spares by cluster index, and the names that fit no cluster."""
    prefix = plan["prefix"]
    pattern = re.compile(re.escape(prefix) + r"c(\d{2})_(\S+)$")
    clusters = {}
    strays = []
    for name, component in layout["components"].items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match or int(match.group(1)) >= len(plan["sites"]):
            strays.append(plain(name))
            continue
        clusters.setdefault(int(match.group(1)), {})[name] = component
    return clusters, strays


def check_clusters(plan, clusters, strays):
    expected = len(plan["sites"])
    missing = [f"c{k:02d}" for k in range(expected) if k not in clusters]
    problems = []
    if missing:
        problems.append(f"missing {' '.join(missing)}")
    if strays:
        problems.append(f"names outside c00 to c{expected - 1:02d}: {listing(strays)}")
    report(not problems, "clusters", f"{len(clusters)} of {expected} clusters" +
           (f", {'; '.join(problems)}" if problems else ""))


def check_kinds(plan, clusters):
    wanted = Counter(dict(plan["cluster"]))
    problems = []
    for k, members in sorted(clusters.items()):
        tie_name = f"{plan['prefix']}c{k:02d}_tie"
        found = Counter(component["master"] for name, component in members.items() if name != tie_name)
        for master in sorted(set(wanted) | set(found)):
            if found[master] != wanted[master]:
                problems.append(f"c{k:02d} holds {found[master]} {short(master)} of {wanted[master]}")
        if tie_name not in members:
            problems.append(f"c{k:02d} has no tie cell")
        elif members[tie_name]["master"] != plan["tie"]:
            problems.append(f"c{k:02d} tie cell is {members[tie_name]['master']}")
    cells = sum(wanted.values()) + 1
    report(not problems, "kinds", listing(problems) if problems else
           f"each of {len(clusters)} clusters holds its {cells} cells, tie included")


def check_counts(plan, clusters):
    sites = len(plan["sites"])
    wanted = {master: count * sites for master, count in plan["cluster"]}
    wanted[plan["tie"]] = wanted.get(plan["tie"], 0) + sites
    found = Counter(component["master"] for members in clusters.values() for component in members.values())
    wrong = [f"{short(master)} {found[master]} of {wanted.get(master, 0)}"
             for master in sorted(set(wanted) | set(found)) if found[master] != wanted.get(master, 0)]
    right = [f"{short(master)} {found[master]}" for master in wanted if found[master] == wanted[master]]
    detail = f"{sum(found.values())} of {sum(wanted.values())} cells; "
    if wrong:
        detail += f"wrong {', '.join(wrong)}" + (f"; right {', '.join(right)}" if right else "")
    else:
        detail += ", ".join(right)
    report(not wrong, "count", detail)


def check_placed(spares):
    statuses = Counter(component["status"] for component in spares.values())
    loose = sorted(plain(name) for name, component in spares.items() if component["status"] not in PLACED)
    summary = ", ".join(f"{status} {count}" for status, count in sorted(statuses.items()))
    report(not loose, "placed", f"{len(spares)} spares, {summary}" +
           (f"; not placed: {listing(loose)}" if loose else ""))


def check_site_boxes(plan, clusters, masters, units):
    worst, worst_name = 0.0, None
    far = []
    for k, members in sorted(clusters.items()):
        site_x, site_y, _ = plan["sites"][k]
        for name, component in members.items():
            if component["status"] not in PLACED:
                continue
            x0, y0, x1, y1 = cell_box(component, masters, units)
            offset = max(abs(x0 - site_x), abs(x1 - site_x), abs(y0 - site_y), abs(y1 - site_y))
            if offset > worst:
                worst, worst_name = offset, plain(name)
            if offset > SITE_MARGIN_UM:
                far.append(f"{plain(name)} {offset:.1f} um from ({site_x:g}, {site_y:g})")
    if worst_name is None:
        report(False, "site box", "no placed spare to measure")
        return
    report(not far, "site box", f"largest offset {worst:.2f} um ({worst_name}), at most {SITE_MARGIN_UM:g} um" +
           (f"; {listing(far)}" if far else ""))


def tie_nets(plan, clusters, masters, layout):
    """Return the net that each cluster's tie cell drives, and check it is there."""
    nets = {}
    problems = []
    for k, members in sorted(clusters.items()):
        tie_name = f"{plan['prefix']}c{k:02d}_tie"
        if tie_name not in members or members[tie_name]["master"] not in masters:
            problems.append(f"c{k:02d} has no tie cell")
            continue
        outputs = pins_of(masters, members[tie_name]["master"], "OUTPUT")
        driven = [layout["pin_nets"].get((tie_name, pin)) for pin in outputs]
        if len(outputs) != 1 or driven[0] is None:
            problems.append(f"{tie_name} drives no net")
            continue
        if len(layout["nets"][driven[0]]) < 2:
            problems.append(f"{tie_name} drives {plain(driven[0])}, which has no load")
        nets[k] = driven[0]
    report(not problems, "tie cells", listing(problems) if problems else
           f"each of {len(nets)} tie cells drives its cluster's net")
    return nets


def is_flop(master):
    return master.startswith("SDF")


def edited_note(count):
    return f", {count} set by the edit list" if count else ""


def check_gate_inputs(plan, clusters, masters, layout, ties, edited):
    problems = []
    pins = 0
    skipped = 0
    for k, members in sorted(clusters.items()):
        for name, component in sorted(members.items()):
            master = component["master"]
            if is_flop(master) or master == plan["tie"]:
                continue
            for pin in pins_of(masters, master, "INPUT"):
                if (name, pin) in edited:
                    skipped += 1
                    continue
                pins += 1
                net = layout["pin_nets"].get((name, pin))
                if net is None:
                    problems.append(f"{plain(name)}/{pin} unconnected")
                elif net != ties.get(k):
                    problems.append(f"{plain(name)}/{pin} on {plain(net)}")
    report(not problems, "gate inputs", listing(problems) if problems else
           f"{pins} gate inputs on their cluster's tie net{edited_note(skipped)}")


def check_flops(plan, clusters, layout, ties, before_stitch, edited):
    data_problems, pin_problems = [], []
    flops = 0
    waived = 0
    data_skipped = pins_skipped = 0
    for k, members in sorted(clusters.items()):
        for name, component in sorted(members.items()):
            if not is_flop(component["master"]):
                continue
            flops += 1
            net = layout["pin_nets"].get((name, "D"))
            if (name, "D") in edited:
                data_skipped += 1
            elif net is None or net != ties.get(k):
                data_problems.append(f"{plain(name)}/D " + ("unconnected" if net is None else f"on {plain(net)}"))
            for pin in FLOP_PINS:
                if (name, pin) in edited:
                    pins_skipped += 1
                    continue
                net = layout["pin_nets"].get((name, pin))
                others = [] if net is None else [c for c in layout["nets"][net] if c != (name, pin)]
                if others:
                    continue
                if before_stitch and pin in STITCHED_PINS:
                    waived += 1
                    continue
                state = "unconnected" if net is None else f"alone on {plain(net)}"
                pin_problems.append(f"{plain(name)}/{pin} {state}")
    report(not data_problems, "flop data", listing(data_problems) if data_problems else
           f"D of {flops - data_skipped} flops on their cluster's tie net{edited_note(data_skipped)}")
    waiver = f", {waived} SI or QN pins not yet stitched" if before_stitch else ""
    waiver += edited_note(pins_skipped)
    report(not pin_problems, "flop pins", listing(pin_problems) + waiver if pin_problems else
           f"{', '.join(FLOP_PINS)} of {flops} flops connected{waiver}")


def clock_source(layout, masters, net):
    """Return the port that drives a net through buffers and inverters, or why there is none."""
    seen = set()
    while net not in seen:
        seen.add(net)
        pins = layout["nets"][net]
        drivers = [(inst, pin) for inst, pin in pins if inst in layout["components"] and
                   pin in pins_of(masters, layout["components"][inst]["master"], "OUTPUT")]
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if not drivers:
            return (ports[0], None) if len(ports) == 1 else (None, f"{plain(net)} has no driver")
        if len(drivers) > 1:
            return None, f"{plain(net)} has {len(drivers)} drivers"
        inst = drivers[0][0]
        inputs = pins_of(masters, layout["components"][inst]["master"], "INPUT")
        if len(inputs) != 1 or (inst, inputs[0]) not in layout["pin_nets"]:
            return None, f"{plain(net)} comes from {plain(inst)} ({layout['components'][inst]['master']})"
        net = layout["pin_nets"][(inst, inputs[0])]
    return None, f"{plain(net)} is in a loop"


def check_flop_clocks(plan, clusters, masters, layout, edited):
    problems = []
    domains = Counter()
    sources = {None: (None, "CLK unconnected")}
    for k, members in sorted(clusters.items()):
        clock = plan["sites"][k][2]
        allowed = ("clk", "reg_clk") if clock == "both" else (clock,)
        found = set()
        for name, component in sorted(members.items()):
            if not is_flop(component["master"]) or (name, "CLK") in edited:
                continue
            net = layout["pin_nets"].get((name, "CLK"))
            if net not in sources:
                sources[net] = clock_source(layout, masters, net)
            source, reason = sources[net]
            if source not in allowed:
                problems.append(f"{plain(name)} clocked from {source or reason}, site clock {clock}")
            else:
                domains[source] += 1
                found.add(source)

        # A site on both clocks needs a flop on each
        if clock == "both" and found != {"clk", "reg_clk"}:
            problems.append(f"cluster {k:02d} on both clocks has flops on {', '.join(sorted(found)) or 'none'}")
    counts = ", ".join(f"{clock} {count}" for clock, count in sorted(domains.items()))
    report(not problems, "flop clocks", listing(problems) if problems else f"each flop on its site's clock, {counts}")


def check_gate_outputs(plan, clusters, masters, layout, edited):
    problems = []
    pins = 0
    skipped = 0
    for members in clusters.values():
        for name, component in sorted(members.items()):
            master = component["master"]
            if is_flop(master) or master == plan["tie"]:
                continue
            for pin in pins_of(masters, master, "OUTPUT"):
                if (name, pin) in edited:
                    skipped += 1
                    continue
                pins += 1
                net = layout["pin_nets"].get((name, pin))
                if net is None:
                    continue
                loads = [c for c in layout["nets"][net] if c != (name, pin)]
                if loads:
                    problems.append(f"{plain(name)}/{pin} drives {plain(net)} with {len(loads)} more pins")
    report(not problems, "gate outputs", listing(problems) if problems else
           f"{pins} gate outputs without load{edited_note(skipped)}")


def check_tie_loads(plan, clusters, masters, layout, ties, edited):
    problems = []
    for k, net in sorted(ties.items()):
        members = clusters[k]
        for inst, pin in layout["nets"][net]:
            component = members.get(inst)
            if (inst, pin) in edited:
                continue
            if component is None:
                problems.append(f"{plain(net)} reaches {plain(inst)}/{pin}" if inst != "PIN" else
                                f"{plain(net)} reaches port {plain(pin)}")
            elif component["master"] == plan["tie"]:
                continue
            elif is_flop(component["master"]) and pin != "D":
                problems.append(f"{plain(net)} reaches {plain(inst)}/{pin}")
            elif pin not in pins_of(masters, component["master"], "INPUT"):
                problems.append(f"{plain(net)} reaches output {plain(inst)}/{pin}")
    report(not problems, "tie loads", listing(problems) if problems else
           f"{len(ties)} tie nets reach their own cluster's spare inputs alone")


def check_distance(plan, clusters, masters, layout):
    units = layout["units"]
    centres = []
    for members in clusters.values():
        boxes = [cell_box(component, masters, units) for component in members.values()
                 if component["status"] in PLACED]
        if boxes:
            centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    registers = {name: component for name, component in layout["components"].items()
                 if is_flop(component["master"]) and not name.startswith(plan["prefix"])}
    loose = [name for name, component in registers.items() if component["status"] not in PLACED]
    if not centres or not registers or loose:
        report(False, "distance", f"{len(loose)} of {len(registers)} registers and "
               f"{len(clusters) - len(centres)} clusters not placed, nothing to measure")
        return None

    # Measure each register to the nearest cluster centre along x plus y
    worst, worst_name = -1.0, None
    near = 0
    for name, component in registers.items():
        x0, y0, x1, y1 = cell_box(component, masters, units)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if nearest <= NEAR_UM:
            near += 1
        if nearest > worst:
            worst, worst_name = nearest, plain(name)
    report(worst <= plan["max_distance"], "distance",
           f"largest {worst:.1f} um from {worst_name} (at most {plan['max_distance']:g} um); "
           f"{near} of {len(registers)} registers within {NEAR_UM:g} um")
    return {"largest_um": round(worst, 2), "register": worst_name, "registers": len(registers), "within_25_um": near}


def check_congestion(plan, clusters, masters, layout, path):
    try:
        with open(path) as report_file:
            text = report_file.read()
    except OSError as error:
        report(False, "congestion", f"{path}: {error}")
        return None
    edges = [(float(x0), float(y0), float(x1), float(y1)) for x0, y0, x1, y1 in
             re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)]
    if text.count("violation type:") != len(edges):
        report(False, "congestion", f"{path}: {text.count('violation type:')} entries but {len(edges)} boxes read")
        return None

    # Find over-capacity gcells that overlap a cluster's cells
    units = layout["units"]
    hits = []
    for number, members in sorted(clusters.items()):
        boxes = [cell_box(component, masters, units) for component in members.values()
                 if component["status"] in PLACED]
        if not boxes:
            continue
        cx0, cy0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        cx1, cy1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        for x0, y0, x1, y1 in edges:
            if x0 < cx1 and x1 > cx0 and y0 < cy1 and y1 > cy0:
                hits.append(f"cluster {number:02d} at ({x0:.2f}, {y0:.2f})")
    report(not hits, "congestion", f"{len(edges)} over-capacity gcell edges, none in a cluster's gcells"
           if not hits else f"{len(hits)} over-capacity edges in a cluster's gcells: {listing(hits)}")
    return {"edges": len(edges), "in_clusters": len(hits)}


def check_area(plan, masters, start, path):
    if start is None:
        report(False, "start area", f"no components read from {path}")
        return None
    total = 0.0
    cells = 0
    spare_area = 0.0
    spares = 0
    for name, component in start["components"].items():
        master = component["master"]
        if masters[master]["block"] or is_fill(master):
            continue
        area = cell_area(masters, master)
        total += area
        cells += 1
        if name.startswith(plan["prefix"]):
            spare_area += area
            spares += 1
    report(total <= plan["area_ceiling"], "start area",
           f"{total:.1f} um2 in {cells} cells (at most {plan['area_ceiling']:g} um2), "
           f"of which {spares} spares and ties take {spare_area:.1f} um2")
    return {"start_um2": round(total, 2), "start_cells": cells,
            "spare_um2": round(spare_area, 2), "spare_cells": spares}


# Edit list of a metal-only fix

def read_edits(path):
    """Return the numbered lines of an edit list, or None when it cannot be read."""
    print(f"reading edit list {path}", flush=True)
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        report(False, "edits", f"{path}: {error}")
        return None
    edits = []
    problems = []
    for number, text in enumerate(lines, 1):
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in EDIT_FIELDS or len(words) != EDIT_FIELDS[words[0]] + 1:
            problems.append(f"line {number} not understood: {text.strip()[:60]}")
            continue
        edits.append((number, words[0], words[1:]))
    if not edits:
        problems.append("no edits")
    if problems:
        report(False, "edits", f"{path}: {listing(problems)}")
        return None
    return edits


def check_edits(plan, spares, masters, layout, before, edits):
    """Hold every pin that the list connects or moves to its net, and return those pins and the spares used."""
    cells = {plain(name): name for name in layout["components"]}
    net_names = {plain(name) for name in layout["nets"]}
    ties = {name for name, component in spares.items() if component["master"] == plan["tie"]}
    problems = []

    # Find the pins that each line changes
    new_nets = {}
    changed = {}
    for number, kind, fields in edits:
        if kind == "net":
            if fields[0] in new_nets:
                problems.append(f"line {number}: net {fields[0]} declared twice")
            new_nets[fields[0]] = number
            continue
        if kind == "register":
            continue
        inst = cells.get(fields[0])
        if inst is None:
            problems.append(f"line {number}: no cell {fields[0]}")
        elif fields[1] not in masters[layout["components"][inst]["master"]]["pins"]:
            problems.append(f"line {number}: {fields[0]} has no pin {fields[1]}")
        elif inst in ties:
            problems.append(f"line {number}: {fields[0]} is a tie cell, not a spare")
        elif kind == "connect" and inst not in spares:
            problems.append(f"line {number}: {fields[0]} is not a spare")
        else:
            changed.setdefault((inst, fields[1]), []).append(number)

    # Follow the list in order, so that INSTANCE/PIN names the pin's net at that line
    wanted = {}
    for number, kind, fields in edits:
        if kind not in ("connect", "move") or cells.get(fields[0]) is None:
            continue
        key = (cells[fields[0]], fields[1])
        if key not in changed:
            continue
        target = fields[2]
        if target in new_nets or target in net_names:
            if "/" in target and target.rsplit("/", 1)[0] in cells:
                problems.append(f"line {number}: {target} is both a net and a pin")
            wanted[key] = (target, number)
            continue
        cell, _, pin = target.rpartition("/")
        source = (cells.get(cell), pin)
        if source[0] is None or pin not in masters[layout["components"][source[0]]["master"]]["pins"]:
            problems.append(f"line {number}: {target} is neither a net nor a pin")
            continue
        if source in wanted:
            wanted[key] = (wanted[source][0], number)
            continue

        # A pin that a later line changes is read in the layout before the fix
        later = [line for line in changed.get(source, []) if line > number]
        if later:
            if before is None:
                problems.append(f"line {number}: {target} changes at line {later[0]}, "
                                "so its net before the fix needs --before-def")
                continue
            net = before["pin_nets"].get(source)
            print(f"line {number}: {target} read before the fix, on " +
                  (plain(net) if net else "no net") + f" (changed at line {later[0]})", flush=True)
        else:
            net = layout["pin_nets"].get(source)
        if net is None:
            problems.append(f"line {number}: {target} is on no net")
            continue
        wanted[key] = (plain(net), number)

    # Compare every changed pin with the net the list names
    for (inst, pin), (net, number) in sorted(wanted.items()):
        found = layout["pin_nets"].get((inst, pin))
        if found is None or plain(found) != net:
            state = "unconnected" if found is None else f"on {plain(found)}"
            problems.append(f"{plain(inst)}/{pin} {state}, line {number} names {net}")

    # Hold the new nets to the pins the list gives them
    listed = {}
    for (inst, pin), (net, _) in wanted.items():
        listed.setdefault(net, set()).add((inst, pin))
    old_nets = set() if before is None else {plain(name) for name in before["nets"]}
    raw_nets = {plain(name): name for name in layout["nets"]}
    for name, number in sorted(new_nets.items(), key=lambda item: item[1]):
        if name in old_nets:
            problems.append(f"new net {name} (line {number}) is in the layout before the fix")
        if name not in raw_nets:
            problems.append(f"new net {name} (line {number}) is not in the layout")
            continue
        if name not in listed:
            problems.append(f"new net {name} (line {number}) has no pin in the list")
        strays = [f"{plain(inst)}/{pin}" for inst, pin in layout["nets"][raw_nets[name]]
                  if (inst, pin) not in listed.get(name, ())]
        if strays:
            problems.append(f"new net {name} also reaches {listing(strays)}")

    # Hold the other pins of a used spare on their nets from before the fix
    used = {inst for inst, _ in changed if inst in spares}
    if before is not None:
        for inst in sorted(used):
            for pin in masters[spares[inst]["master"]]["pins"]:
                if (inst, pin) in changed:
                    continue
                old, new = before["pin_nets"].get((inst, pin)), layout["pin_nets"].get((inst, pin))
                if old != new:
                    problems.append(f"{plain(inst)}/{pin} on {plain(new) if new else 'no net'}, "
                                    f"before the fix on {plain(old) if old else 'no net'}, and no line moves it")

    # Check that each register sits on a spare flop that the list uses
    registers = {}
    for number, kind, fields in edits:
        if kind != "register":
            continue
        inst = cells.get(fields[1])
        if inst not in used or not is_flop(spares[inst]["master"]):
            problems.append(f"line {number}: {fields[1]} is not a spare flop that the list uses")
        registers[fields[0]] = fields[1]

    spare_pins = sum(1 for inst, _ in changed if inst in spares)
    design_pins = len(changed) - spare_pins
    kept = ", their other pins as before the fix" if before is not None else ""
    report(not problems, "edits", listing(problems) if problems else
           f"{len(new_nets)} new nets, {spare_pins} spare pins and {design_pins} design "
           f"pin{'' if design_pins == 1 else 's'} on the nets the list names, {len(used)} spares used{kept}")
    return set(changed), used, registers


def tabulate(plan, clusters, used, registers):
    """Return the lines and figures of spares used and left by cluster and kind."""
    kinds = [master for master, _ in plan["cluster"]]
    rows = {}
    for k, members in sorted(clusters.items()):
        found = Counter(component["master"] for component in members.values())
        taken = Counter(members[name]["master"] for name in used if name in members)
        rows[f"c{k:02d}"] = {master: (taken[master], found[master] - taken[master]) for master in kinds}
    total = {master: (sum(row[master][0] for row in rows.values()), sum(row[master][1] for row in rows.values()))
             for master in kinds}
    used_count = sum(taken for taken, _ in total.values())
    left_count = sum(left for _, left in total.values())
    busy = [label for label, row in rows.items() if any(taken for taken, _ in row.values())]
    idle = [label for label in rows if label not in busy]

    # Print the used spares and then the table
    lines = [f"spares used: {used_count} in {len(busy)} of {len(rows)} clusters, {left_count} left (ties not counted)"]
    for label in busy:
        names = sorted(plain(name)[len(plan['prefix']) + 4:] for name in used if plain(name).startswith(
            f"{plan['prefix']}{label}_"))
        lines.append(f"  {label} ({len(names)}): {' '.join(names)}")
    for rtl, spare in registers.items():
        lines.append(f"  register {rtl} on {spare}")
    table = [(label, rows[label]) for label in busy]
    shapes = {tuple(rows[label].values()) for label in idle}
    if len(idle) > 1 and len(shapes) == 1:
        table.append((f"{len(idle)} others, each", rows[idle[0]]))
    else:
        table.extend((label, rows[label]) for label in idle)
    table.append(("all", total))
    header = ["cluster"] + [short(master) for master in kinds] + ["used", "left"]
    body = [[label] + [f"{taken}/{left}" for taken, left in row.values()] +
            [str(sum(taken for taken, _ in row.values())), str(sum(left for _, left in row.values()))]
            for label, row in table]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    lines.append("spares used/left by cluster and kind")
    for line in [header] + body:
        lines.append("  " + "  ".join(word.ljust(widths[0]) if column == 0 else word.rjust(widths[column])
                                      for column, word in enumerate(line)))

    figures = {"spares_used": used_count, "spares_left": left_count, "clusters_used": len(busy),
               "used": {label: sorted(plain(name) for name in used if plain(name).startswith(
                   f"{plan['prefix']}{label}_")) for label in busy},
               "registers": registers,
               "by_cluster": {label: {master: {"used": taken, "left": left} for master, (taken, left) in row.items()}
                              for label, row in rows.items()},
               "by_kind": {master: {"used": taken, "left": left} for master, (taken, left) in total.items()}}
    return lines, figures


def summarise(plan, clusters, masters, layout):
    spares = [component for members in clusters.values() for component in members.values()]
    ties = sum(1 for component in spares if component["master"] == plan["tie"])
    flops = sum(1 for component in spares if is_flop(component["master"]))
    area = sum(cell_area(masters, component["master"]) for component in spares)
    placed = sum(1 for component in layout["components"].values()
                 if not masters[component["master"]]["block"] and not is_fill(component["master"]))
    gates = len(spares) - flops - ties
    line = (f"spares: {len(clusters)} clusters, {len(spares)} cells ({gates} gates, {flops} flops, {ties} ties), "
            f"{area:.1f} um2; placed cells {placed} with spares, {placed - len(spares)} without")
    figures = {"clusters": len(clusters), "cells": len(spares), "gates": gates, "flops": flops, "ties": ties,
               "area_um2": round(area, 2), "placed_with_spares": placed, "placed_without_spares": placed - len(spares)}
    return line, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--before-stitch", action="store_true", help="accept unconnected SI and QN on spare flops")
    parser.add_argument("--congestion", help="global route report of over-capacity gcell edges")
    parser.add_argument("--json")
    parser.add_argument("--edits", help="edit list of a metal-only fix, whose spares are held as used")
    parser.add_argument("--before-def", help="final layout that the edit list was applied to")
    args = parser.parse_args()
    if args.before_def and not args.edits:
        parser.error("--before-def goes with --edits")

    # Read the inputs
    plan = read_plan(args.plan)
    masters = read_lefs(args.lef)
    figures = {"def": args.layout, "start_def": args.start_def}
    summary = None
    usage = []
    if plan is not None:
        layout = read_def(args.layout, True)
        start = read_def(args.start_def, False)
        layouts = [found for found in (layout, start) if found is not None]
        edits = read_edits(args.edits) if args.edits else None
        before = read_def(args.before_def, True) if args.before_def else None
        if args.before_def and before is None:
            edits = None
        known = check_masters(masters, layouts, plan)

        # Judge the layout
        if layout is not None and known:
            clusters, strays = group_clusters(plan, layout)
            spares = {name: component for members in clusters.values() for name, component in members.items()}
            check_clusters(plan, clusters, strays)
            check_kinds(plan, clusters)
            check_counts(plan, clusters)
            check_placed(spares)
            check_site_boxes(plan, clusters, masters, layout["units"])
            ties = tie_nets(plan, clusters, masters, layout)

            # Take the pins of a metal-only fix out of the tied and open checks
            edited, used, registers = set(), set(), {}
            if edits is not None:
                edited, used, registers = check_edits(plan, spares, masters, layout, before, edits)
            check_gate_inputs(plan, clusters, masters, layout, ties, edited)
            check_flops(plan, clusters, layout, ties, args.before_stitch, edited)
            check_flop_clocks(plan, clusters, masters, layout, edited)
            check_gate_outputs(plan, clusters, masters, layout, edited)
            check_tie_loads(plan, clusters, masters, layout, ties, edited)
            if edits is not None:
                usage, figures["edits"] = tabulate(plan, clusters, used, registers)
                figures["edits"]["list"] = args.edits
                figures["edits"]["before_def"] = args.before_def
            figures["distance"] = check_distance(plan, clusters, masters, layout)
            if args.congestion:
                figures["congestion"] = check_congestion(plan, clusters, masters, layout, args.congestion)
            summary, figures["spares"] = summarise(plan, clusters, masters, layout)
        if known:
            figures["area"] = check_area(plan, masters, start, args.start_def)
        if summary:
            print(summary, flush=True)
        for line in usage:
            print(line, flush=True)

    # Write the figures and the verdict
    figures["failures"] = failures
    if args.json:
        try:
            with open(args.json, "w") as output:
                json.dump(figures, output, indent=2)
        except OSError as error:
            report(False, "json", f"{args.json}: {error}")
    if failures:
        print(f"check-spares: FAIL ({len(failures)} item{'s' if len(failures) > 1 else ''})")
        return 1
    print("check-spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
