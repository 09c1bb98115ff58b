#!/usr/bin/env python3
"""Pins of the jaleo_me abstract and GDS against the final DEF"""

import argparse
import re
import sys

import klayout.db as db

SUPPLIES = ("VDD", "VSS")
OBSTRUCTED = tuple(f"M{level}" for level in range(1, 10))

# The abstract may leave a layer open only this close to a pin of that layer,
# so that the chip's router reaches the pin and nothing else.
PIN_CLEARANCE_NM = 200

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def show(shapes):
    return ", ".join(f"{layer} ({box.left / 1000:g} {box.bottom / 1000:g}) ({box.right / 1000:g} "
                     f"{box.top / 1000:g})" for layer, box in sorted(shapes, key=lambda item: (item[0], str(item[1]))))


# Final DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    """Return the die box and {pin: (direction, {(layer, box)})} in nm."""
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as source:
        in_pins = False
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                text.append(line)
    if units is None or die is None or not text:
        sys.exit(f"check_pins: {path} has no UNITS, DIEAREA or PINS")
    scale = 1000 / units

    def nm(value):
        return int(round(int(value) * scale))

    for entry in " ".join(text).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        shapes = set()
        for port in re.split(r"\+\s+PORT\b", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                sys.exit(f"check_pins: pin {name} of {path} is not placed")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    port):
                corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.add((layer, db.Box(nm(min(xs)), nm(min(ys)), nm(max(xs)), nm(max(ys)))))
        pins[name] = (direction.group(1) if direction else "", shapes)
    return db.Box(*[nm(value) for value in die]), pins


# Views read by KLayout

def layer_names(technology):
    """Return {(layer, datatype): name} of the pin, label and obstruction layers."""
    with open(technology) as source:
        text = source.read()
    names = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.PIN|\.LABEL))\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"check_pins: no pin layers in the layer map of {technology}")
    return names


def in_nm(box, dbu):
    return db.Box(*[int(round(value * dbu * 1000)) for value in (box.left, box.bottom, box.right, box.top)])


def read_lef(path, technology):
    """Return the outline, {pin: {(layer, box)}}, {pin: direction} and {layer: obstruction Region} in nm."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = []
    config.read_lef_with_def = False
    config.produce_obstructions = True
    config.pin_property_name = "pin"
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell("jaleo_me")
    if cell is None:
        sys.exit(f"check_pins: {path} has no macro jaleo_me")
    dbu = layout.dbu
    pins = {}
    obstructions = {}
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                continue
            box = in_nm(shape.bbox(), dbu)
            if info.name == "DIEAREA":
                outline = box
            elif info.name.endswith(".PIN"):
                name = shape.property("pin")
                pins.setdefault(str(name), set()).add((info.name[:-4], box))
            elif info.name.endswith(".OBS"):
                obstructions.setdefault(info.name[:-4], db.Region()).insert(box)

    # Take the directions from the text, which KLayout does not keep
    directions = {}
    with open(path) as source:
        current = None
        for line in source:
            words = line.split()
            if words[:1] == ["PIN"]:
                current = words[1]
            elif words[:1] == ["DIRECTION"] and current:
                directions[current] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
                current = None
    return outline, pins, directions, obstructions


def read_gds(path, technology):
    """Return [(layer, box)] of the pin shapes and [(layer, name, point)] of the labels, in nm."""
    names = layer_names(technology)
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != "jaleo_me":
        sys.exit(f"check_pins: {path} has top cells {[cell.name for cell in top]}, not jaleo_me alone")
    top = top[0]
    dbu = layout.dbu
    shapes = []
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name is None:
            continue
        layer = name.split(".")[0]
        for shape in top.shapes(index).each():
            if name.endswith(".PIN") and not shape.is_text():
                shapes.append((layer, in_nm(shape.bbox(), dbu)))
            elif name.endswith(".LABEL") and shape.is_text():
                point = shape.text_pos
                labels.append((layer, shape.text_string, db.Point(int(round(point.x * dbu * 1000)),
                                                                   int(round(point.y * dbu * 1000)))))
    return shapes, labels


# Checks

def check_lef(die, def_pins, lef_outline, lef_pins, lef_directions, obstructions):
    report(lef_outline == die, "LEF outline", f"{lef_outline} against the DEF die {die} (nm)")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report(not missing and not extra, "LEF pin names",
           f"{len(lef_pins)} pins, as in the DEF" if not missing and not extra
           else f"missing {missing[:5]}, not in the DEF {extra[:5]}")
    moved = []
    turned = []
    for name, (direction, shapes) in sorted(def_pins.items()):
        if name not in lef_pins:
            continue
        if lef_pins[name] != shapes:
            moved.append(f"{name}: LEF {show(lef_pins[name])}, DEF {show(shapes)}")
        if lef_directions.get(name) != direction:
            turned.append(f"{name}: LEF {lef_directions.get(name)}, DEF {direction}")
    report(not moved, "LEF pin layers and positions",
           f"every shape of {len(def_pins)} pins as in the DEF" if not moved
           else f"{len(moved)} pins differ, such as {moved[0]}")
    report(not turned, "LEF pin directions", "as in the DEF" if not turned else f"{len(turned)} differ, such as {turned[0]}")
    strap_layers = {layer for name in SUPPLIES for layer, _ in def_pins.get(name, ("", set()))[1]}
    report(strap_layers == {"M9"}, "LEF supply pins",
           f"VDD and VSS on {', '.join(sorted(strap_layers)) or 'no layer'}, "
           f"{sum(len(def_pins[name][1]) for name in SUPPLIES if name in def_pins)} straps")

    # Obstructions cover every metal layer, clear of the pins
    absent = [layer for layer in OBSTRUCTED if layer not in obstructions]
    report(not absent, "LEF obstructions", f"on {', '.join(sorted(obstructions))}"
           if not absent else f"none on {', '.join(absent)}")
    overlaps = []
    openings = []
    for layer in OBSTRUCTED:
        if layer not in obstructions:
            continue
        blocked = obstructions[layer].merged()
        pins = db.Region()
        for shapes in lef_pins.values():
            for pin_layer, box in shapes:
                if pin_layer == layer:
                    pins.insert(box)
        if not (blocked & pins).is_empty():
            overlaps.append(layer)
        free = db.Region(die) - blocked - pins.sized(PIN_CLEARANCE_NM)
        if not free.is_empty():
            openings.append(f"{layer} at {free.bbox()}")
    report(not overlaps, "LEF obstructions clear of pins",
           "no obstruction overlaps a pin of its layer" if not overlaps else f"overlaps on {', '.join(overlaps)}")
    report(not openings, "LEF obstructions closed",
           f"open only within {PIN_CLEARANCE_NM} nm of a pin" if not openings else f"open on {'; '.join(openings)}")


def check_gds(def_pins, shapes, labels):
    by_layer = {}
    for layer, box in shapes:
        by_layer.setdefault(layer, []).append(box)
    labelled = {}
    for layer, name, point in labels:
        labelled.setdefault(name, []).append((layer, point))

    signals = {name: entry for name, entry in def_pins.items() if name not in SUPPLIES}
    missing = sorted(set(signals) - set(labelled))
    extra = sorted(set(labelled) - set(def_pins))
    report(not missing and not extra, "GDS pin names",
           f"{len(labelled)} labels, as the DEF's pins" if not missing and not extra
           else f"missing {missing[:5]}, not in the DEF {extra[:5]}")

    # Each signal label sits on a pin shape of its layer that is the DEF's shape
    moved = []
    for name, (_, def_shapes) in sorted(signals.items()):
        for layer, point in labelled.get(name, []):
            under = {(layer, box) for box in by_layer.get(layer, []) if box.contains(point)}
            if not under or not under <= def_shapes:
                moved.append(f"{name}: GDS {show(under) or 'no pin shape under the label'}, DEF {show(def_shapes)}")
    report(not moved, "GDS pin layers and positions",
           f"every label of {len(signals)} signal pins on its DEF shape" if not moved
           else f"{len(moved)} pins differ, such as {moved[0]}")

    # The supply straps are one set of shapes, each label on its own net
    def_straps = {shape for name in SUPPLIES for shape in def_pins.get(name, ("", set()))[1]}
    gds_straps = {(layer, box) for layer, box in shapes if layer == "M9"}
    report(gds_straps == def_straps, "GDS supply straps",
           f"{len(gds_straps)} M9 pin shapes, as the DEF's VDD and VSS" if gds_straps == def_straps
           else f"{len(gds_straps - def_straps)} not in the DEF, {len(def_straps - gds_straps)} missing")
    wrong = []
    for name in SUPPLIES:
        for layer, point in labelled.get(name, []):
            if not any(box.contains(point) for strap_layer, box in def_pins[name][1] if strap_layer == layer):
                wrong.append(name)
    report(not wrong and all(name in labelled for name in SUPPLIES), "GDS supply labels",
           "VDD and VSS each on a strap of its own net" if not wrong else f"off their straps: {wrong}")
    signal_shapes = {(layer, box) for layer, box in shapes if layer != "M9"}
    def_signal_shapes = {shape for _, (_, def_shapes) in signals.items() for shape in def_shapes}
    report(signal_shapes == def_signal_shapes, "GDS signal pin shapes",
           f"{len(signal_shapes)} shapes, as the DEF's" if signal_shapes == def_signal_shapes
           else f"{len(signal_shapes - def_signal_shapes)} not in the DEF, "
                f"{len(def_signal_shapes - signal_shapes)} missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", help="abstract to check")
    parser.add_argument("--gds", help="GDS to check")
    parser.add_argument("--technology", required=True, help="KLayout technology of the kit")
    args = parser.parse_args()
    if not args.lef and not args.gds:
        parser.error("give --lef, --gds or both")

    print(f"reading the pins of {args.def_file}", flush=True)
    die, def_pins = read_def(args.def_file)
    print(f"{len(def_pins)} pins in the DEF", flush=True)
    if args.lef:
        print(f"reading {args.lef} in KLayout", flush=True)
        check_lef(die, def_pins, *read_lef(args.lef, args.technology))
    if args.gds:
        print(f"reading {args.gds} in KLayout", flush=True)
        check_gds(def_pins, *read_gds(args.gds, args.technology))

    if failures:
        print(f"pin check FAILED: {', '.join(dict.fromkeys(failures))}")
        return 1
    print("pin check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
