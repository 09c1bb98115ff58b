#!/usr/bin/env python3
"""Finish the abstract and the timing models of jaleo_me"""

import argparse
import json
import re
import sys

import klayout.db as db

LEF_UNITS = 1000
POWER_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}


def fail(message):
    sys.exit(f"finish_views: {message}")


def microns(value):
    return int(round(float(value) * LEF_UNITS))


# Technology layers

def routing_layers(tech_lef):
    """Return {layer: pitch in LEF units} of the routing layers."""
    layers = {}
    name = None
    kind = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                name, kind = words[1], None
            elif name and words[:1] == ["TYPE"]:
                kind = words[1]
            elif name and kind == "ROUTING" and words[:1] == ["PITCH"] and name not in layers:
                layers[name] = microns(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    if not layers:
        fail(f"no routing layer with a pitch in {tech_lef}")
    return layers


# Abstract

def read_abstract(path):
    """Split the abstract into the text before OBS, the pin shapes and the obstructions."""
    with open(path) as source:
        lines = source.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} OBS sections, not one")
    start = starts[0]
    end = next((index for index in range(start, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        fail(f"the OBS section of {path} has no END")

    pins = {}
    layer = None
    for line in lines[:start]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            pins.setdefault(layer, []).append(db.Box(*[microns(value) for value in words[1:5]]))
        elif words[:1] == ["END"]:
            layer = None

    obstructions = {}
    layer = None
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            obstructions[layer].append(db.Box(*[microns(value) for value in words[1:5]]))
        elif words:
            fail(f"unexpected line in the OBS section of {path}: {line.strip()}")
    return lines[:start], pins, obstructions, lines[end + 1:]


def finish_lef(args):
    layers = routing_layers(args.tech_lef)
    head, pins, obstructions, tail = read_abstract(args.abstract)
    print(f"finish_views: {sum(len(boxes) for boxes in pins.values())} pin shapes on {', '.join(sorted(pins))}")

    # Keep obstructions on routing layers only
    # The writer also blocks the threshold-voltage implants over the whole
    # die, which no router reads.
    dropped = sorted(layer for layer in obstructions if layer not in layers)
    if dropped:
        print(f"finish_views: dropped the obstructions on {', '.join(dropped)}")

    # Cut each pin out of the obstruction of its layer, one pitch around it
    # A pin that lies under a whole-die obstruction of its own layer has no
    # access point for the chip's router.
    body = ["  OBS"]
    for layer in [name for name in layers if name in obstructions]:
        region = db.Region()
        for box in obstructions[layer]:
            region.insert(box)
        region.merge()
        cut = db.Region()
        for box in pins.get(layer, []):
            cut.insert(box.enlarged(layers[layer], layers[layer]))
        region -= cut
        boxes = []
        for polygon in region.decompose_trapezoids_to_region().each():
            if not polygon.is_box():
                fail(f"the obstruction on {layer} did not split into rectangles")
            boxes.append(polygon.bbox())
        boxes.sort(key=lambda box: (box.bottom, box.left))
        body.append(f"    LAYER {layer} ;")
        body.extend(f"     RECT  {box.left / LEF_UNITS:g} {box.bottom / LEF_UNITS:g} "
                    f"{box.right / LEF_UNITS:g} {box.top / LEF_UNITS:g} ;" for box in boxes)
        print(f"finish_views: {layer} obstruction in {len(boxes)} rectangles, "
              f"{len(pins.get(layer, []))} pins cut out")
    body.append("  END")

    missing = [name for name in args.require_layers.split(",") if name not in obstructions]
    if missing:
        fail(f"the abstract has no obstruction on {', '.join(missing)}")

    # Write the abstract with a note after the writer's header line
    with open(args.output, "w") as output:
        output.write("\n".join(head[:1]))
        output.write("\n# Obstructions cut around the pins by scripts/finish_views.py\n")
        output.write("\n".join(head[1:] + body + tail) + "\n")
    print(f"finish_views: wrote {args.output}")


# Timing model

def finish_liberty(args):
    with open(args.facts) as source:
        facts = json.load(source)
    try:
        leakage_w = float(facts["leakage_w"])
        width, height = (float(value) for value in facts["die_um"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{args.facts} lacks leakage_w or die_um: {error}")
    if not leakage_w > 0.0 or not width > 0.0 or not height > 0.0:
        fail(f"{args.facts} gives leakage {leakage_w} W and outline {width} x {height} um")

    with open(args.model) as source:
        text = source.read()
    unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?\s*;", text)
    if not unit or unit.group(1) not in POWER_UNITS:
        fail(f"{args.model} has no leakage_power_unit that this script knows")
    if "cell_leakage_power" in text:
        fail(f"{args.model} already has a cell_leakage_power")
    leakage = leakage_w / POWER_UNITS[unit.group(1)]

    # Give the cell its outline as area and the leakage of the session
    # The writer's area is that of the cells and macros inside, while the
    # chip places the block by its outline.
    areas = re.findall(r"^(\s*)area\s*:\s*([0-9.eE+-]+)\s*;", text, re.MULTILINE)
    if len(areas) != 1:
        fail(f"{args.model} has {len(areas)} area lines, not one")
    indent = areas[0][0]
    text = re.sub(r"^\s*area\s*:\s*[0-9.eE+-]+\s*;",
                  f"{indent}area : {width * height:.3f};\n{indent}cell_leakage_power : {leakage:.1f};",
                  text, count=1, flags=re.MULTILINE)

    # Derate the delay arcs as the checks are derated
    # The writer derates the setup and hold checks by the constraints'
    # on-chip variation but leaves the clock-to-output arcs at their nominal
    # delay. Every cell and net on those paths carries the same derate, so the
    # whole delay is scaled: late in the plain groups, early in the groups
    # with an sdf_cond.
    early, late = derates(args.constraints)
    text, scaled = scale_delay_arcs(text, early, late)

    first, rest = text.split("\n", 1)
    with open(args.output, "w") as output:
        output.write(first + f"\n/* Outline area, leakage and the derates of the delay arcs ({early:g} early, "
                     f"{late:g} late) added by scripts/finish_views.py */\n" + rest)
    print(f"finish_views: {args.output}: area {width * height:.3f} um2 (writer's {areas[0][1]}), "
          f"leakage {leakage_w * 1e3:.3f} mW, {scaled} delay arcs derated by {early:g} and {late:g}")


def derates(constraints):
    """Return the design-wide early and late derates, the same on cells and nets."""
    found = {}
    with open(constraints) as source:
        for line in source:
            match = re.match(r"^set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$", line)
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
    factors = []
    for side in ("early", "late"):
        cell = found.get((side, "cell"))
        net = found.get((side, "net"))
        if cell is None or net is None or cell != net:
            fail(f"{constraints} gives the {side} derate {cell} on cells and {net} on nets, not one figure")
        factors.append(cell)
    return factors


def scale_delay_arcs(text, early, late):
    """Scale cell_rise and cell_fall of every delay arc; checks and clock-tree arcs stay."""
    lines = text.split("\n")
    scaled = 0
    index = 0
    while index < len(lines):
        if not re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
            index += 1
            continue
        depth = 0
        end = index
        while end < len(lines):
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1
        if depth != 0:
            fail("a timing group of the model does not close")
        group = "\n".join(lines[index:end + 1])
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        kind = kind.group(1) if kind else "combinational"
        if kind in ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"):
            factor = early if re.search(r"^\s*sdf_cond\s*:", group, re.MULTILINE) else late
            in_delay = False
            for line_index in range(index, end + 1):
                line = lines[line_index]
                if re.match(r"^\s*cell_(rise|fall)\s*\(", line):
                    in_delay = True
                elif re.match(r"^\s*(rise|fall)_transition\s*\(", line) or line.strip() == "}":
                    in_delay = False
                elif in_delay and ("values" in line or line.lstrip().startswith('"')):
                    lines[line_index] = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                        f"{float(value) * factor:.2f}" for value in match.group(1).split(",")) + '"', line)
            scaled += 1
        index = end + 1
    if scaled == 0:
        fail("the model has no delay arc")
    return "\n".join(lines), scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef", help="cut the pins out of the obstructions")
    lef.add_argument("--abstract", required=True, help="abstract as the layout tool writes it")
    lef.add_argument("--tech-lef", required=True, help="technology LEF with the layer pitches")
    lef.add_argument("--require-layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9")
    lef.add_argument("--output", required=True)
    liberty = views.add_parser("liberty", help="add the outline area and the leakage")
    liberty.add_argument("--model", required=True, help="timing model as the layout tool writes it")
    liberty.add_argument("--facts", required=True, help="leakage and outline of the same session")
    liberty.add_argument("--constraints", required=True, help="constraints that the model was written from")
    liberty.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.view == "lef":
        finish_lef(args)
    else:
        finish_liberty(args)


if __name__ == "__main__":
    main()
