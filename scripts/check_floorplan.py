#!/usr/bin/env python3
"""Floorplan and scan check of jaleo_me."""

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET_UTILISATION = 62.0
UTILISATION_TOLERANCE = 1.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.002
# Outline frozen with the RTL, die and core width and height in um
FROZEN_DIE_UM = (326.70, 163.35)
FROZEN_CORE_UM = (322.38, 159.03)
KEEPOUT_UM = 1.0
# Channel widths of the mirrored pairs, sized by the pins that face them
IBC_CHANNEL_UM = (8.0, 12.0)
WINDOW_CHANNEL_UM = (24.0, 32.0)
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 15
REGISTER_CHAIN = 15
STRAP_LAYERS = {"M1", "M2", "M8", "M9"}
LANDING_UM = 2.0
SOUTH_PREFIXES = ("src_", "rec_", "ref_", "seed_", "res_")
FIRST_STAGE = re.compile(r"\.(meta|stage)(\\?\[[0-9]+\\?\])?(\$|$)")

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def layer_number(layer):
    match = re.fullmatch(r"M([0-9]+)", layer)
    return int(match.group(1)) if match else 99


# LEF reading

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF reading

def statements(lines):
    """Join the lines of a DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": [], "units": 1000.0}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?[0-9.]+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(line)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                design[section] = body
                section = None
            else:
                body.append(line)
    scale = design["units"]
    if "die" in design:
        design["die"] = [value / scale for value in design["die"]]

    for text in statements(design.pop("COMPONENTS", [])):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {
                "master": master, "status": status,
                "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
        else:
            name, master = text.split()[1:3]
            design["components"][name] = {"master": master, "status": "UNPLACED"}

    for text in statements(design.pop("PINS", [])):
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None}

    for text in statements(design.pop("NETS", [])):
        name = text.split()[1]
        # Read the connections ahead of the wiring of a routed net
        connections = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)

    for text in statements(design.pop("SPECIALNETS", [])):
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
            layer, width, shape, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / scale
            design["special"].append((layer, shape, length))
    return design


def core_box(design):
    boxes = []
    for line in design["rows"]:
        words = line.split()
        x, y, count = float(words[3]), float(words[4]), int(words[7])
        step = float(words[11])
        boxes.append((x, y, x + count * step))
    levels = sorted({box[1] for box in boxes})
    row_height = min((upper - lower for lower, upper in zip(levels, levels[1:])), default=270.0)
    scale = design["units"]
    left = min(box[0] for box in boxes) / scale
    bottom = levels[0] / scale
    right = max(box[2] for box in boxes) / scale
    top = (levels[-1] + row_height) / scale
    return left, bottom, right, top


def instance_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def south_order(interface_path):
    """Read the south-edge pin order from the interface description."""
    with open(interface_path) as rst:
        text = rst.read()
    start = text.index("South-edge pin order")
    section = text[start:]
    items = re.findall(r"^\d+\. (.*?)(?=^\d+\. |^\S|\Z)", section, re.S | re.M)
    order = []
    for item in items:
        tokens = re.findall(r"``([^`]+)``|\b(to)\b", item)
        words = [token[0] or token[1] for token in tokens]
        index = 0
        while index < len(words):
            word = words[index]
            if index + 2 < len(words) and words[index + 1] == "to":
                base, first = re.fullmatch(r"(\w+)\[(\d+)\]", word).groups()
                last = int(re.fullmatch(r"\[(\d+)\]", words[index + 2]).group(1))
                order.extend(f"{base}[{bit}]" for bit in range(int(first), last + 1))
                index += 3
            else:
                order.append(word)
                index += 1
    return order


# Checks

def check_outline(design):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    ratio = width / height
    ok = abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE
    report(ok, "outline", f"die {width:.3f} x {height:.3f} um, {ratio:.4f}:1 with the long edge south")
    core_left, core_bottom, core_right, core_top = core_box(design)
    core = (core_right - core_left, core_top - core_bottom)
    frozen = all(abs(a - b) < 0.005 for a, b in zip((width, height) + core, FROZEN_DIE_UM + FROZEN_CORE_UM))
    report(frozen, "frozen outline", f"die {width:.2f} x {height:.2f} um, core {core[0]:.2f} x {core[1]:.2f} um "
           f"(frozen die {FROZEN_DIE_UM[0]:.2f} x {FROZEN_DIE_UM[1]:.2f}, core {FROZEN_CORE_UM[0]:.2f} x {FROZEN_CORE_UM[1]:.2f})")


def utilisation(design, masters):
    left, bottom, right, top = core_box(design)
    core_area = (right - left) * (top - bottom)
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report(False, "cells", f"no LEF view of {component['master']}")
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif master["class"] == "CORE":
            cell_area += width * height
    return cell_area, macro_area, core_area


def check_utilisation(design, masters, placed, masters_placed):
    cells, macros, core = utilisation(design, masters)
    value = 100.0 * (cells + macros) / core
    ok = abs(value - TARGET_UTILISATION) <= UTILISATION_TOLERANCE
    report(ok, "utilisation", f"starting {value:.2f}% (target {TARGET_UTILISATION}% +- {UTILISATION_TOLERANCE}): "
           f"cells {cells:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2")
    cells, macros, core = utilisation(placed, masters_placed)
    print(f"note utilisation: {100.0 * (cells + macros) / core:.2f}% after placement")


def srams(design, masters):
    found = defaultdict(list)
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if master.get("class", "").startswith("BLOCK"):
            numbers = re.findall(r"[0-9]+", name)
            index = int(numbers[-1]) if numbers else -1
            found[component["master"]].append((index, name))
    return {master: [name for index, name in sorted(entries)] for master, entries in found.items()}


def check_macros(design, masters):
    left, bottom, right, top = core_box(design)
    components = design["components"]
    banks = srams(design, masters)
    ibc = banks.get("fakeram_256x128", [])
    window = [name for name in banks.get("fakeram7_64x256", []) if re.search(r"[0-9]", name)]
    queue = [name for name in banks.get("fakeram7_64x256", []) if not re.search(r"[0-9]", name)]
    report(len(ibc) == 8 and len(window) == 4 and len(queue) == 1, "macro count",
           f"{len(ibc)} IBC banks, {len(window)} window SRAMs, {len(queue)} source queue SRAM")
    macros = ibc + window + queue
    if not macros:
        return

    # Placed, fixed, inside the core and on the placement grid
    bad = []
    for name in macros:
        component = components[name]
        x1, y1, x2, y2 = instance_box(component, masters)
        on_grid = abs(round((x1 - left) / 0.054) * 0.054 - (x1 - left)) < 1e-4 and \
            abs(round((y1 - bottom) / 0.27) * 0.27 - (y1 - bottom)) < 1e-4
        if component["status"] not in ("FIXED", "FIRM") or not on_grid or \
                x1 < left - 1e-6 or y1 < bottom - 1e-6 or x2 > right + 1e-6 or y2 > top + 1e-6:
            bad.append(name)
    report(not bad, "macro placement", "fixed, inside the core and on the site grid" if not bad else " ".join(bad))

    # Keep-outs: no cell within the halo of a macro
    boxes = [instance_box(components[name], masters) for name in macros]
    intruders = []
    for name, component in components.items():
        if name in macros or component["status"] == "UNPLACED":
            continue
        x1, y1, x2, y2 = instance_box(component, masters)
        for mx1, my1, mx2, my2 in boxes:
            if x1 < mx2 + KEEPOUT_UM and x2 > mx1 - KEEPOUT_UM and y1 < my2 + KEEPOUT_UM and y2 > my1 - KEEPOUT_UM:
                intruders.append(name)
                break
    report(not intruders, "macro keep-outs",
           f"no cell within {KEEPOUT_UM} um of a macro" if not intruders else
           f"{len(intruders)} cells, such as {intruders[0]}")

    # South band, west to east: window columns, source queue, IBC pairs
    band_bottom = min(box[1] for box in boxes)
    sram_order = sorted(macros, key=lambda name: (components[name]["x"], components[name]["y"]))
    west = [name for name in sram_order if name in window]
    ok = len(ibc) == 8 and len(window) == 4 and len(queue) == 1 and \
        max(components[name]["x"] for name in window) < components[queue[0]]["x"] < \
        min(components[name]["x"] for name in ibc) and \
        band_bottom - bottom < 20.0
    report(ok, "macro band", f"window SRAMs, source queue and IBC banks west to east above a "
           f"{band_bottom - bottom:.2f} um strip")

    # Mirrored pairs facing a shared channel
    if len(ibc) == 8 and len(west) == 4:
        pairs = [(ibc[b], ibc[b + 4], IBC_CHANNEL_UM) for b in range(4)]
        pairs.append((west[0], west[2], WINDOW_CHANNEL_UM))
        pairs.append((west[1], west[3], WINDOW_CHANNEL_UM))
        for west_macro, east_macro, limits in pairs:
            a = components[west_macro]
            b = components[east_macro]
            channel = instance_box(b, masters)[0] - instance_box(a, masters)[2]
            ok = a["orient"] == "FN" and b["orient"] == "N" and limits[0] <= channel <= limits[1]
            report(ok, "macro pair", f"{west_macro} {a['orient']} and {east_macro} {b['orient']} "
                   f"face a {channel:.2f} um channel")


def check_pins(design, interface_path):
    left, bottom, right, top = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report(not unplaced, "pins placed", f"{len(pins)} signal pins" if not unplaced else " ".join(unplaced[:5]))

    order = south_order(interface_path)
    south = [name for name in pins if name.startswith(SOUTH_PREFIXES)]
    report(sorted(order) == sorted(south), "south pin list",
           f"{len(order)} pins in the interface description, {len(south)} bus ports")
    placed = [name for name in order if name in pins and pins[name]["x"] is not None]
    wrong_side = [name for name in placed if abs(pins[name]["y"] - bottom) > 0.5]
    xs = [pins[name]["x"] for name in placed]
    ordered = all(x1 < x2 for x1, x2 in zip(xs, xs[1:]))
    report(not wrong_side and ordered, "south edge",
           "buses on the south edge in the interface order, west to east" if not wrong_side and ordered else
           f"{len(wrong_side)} off the edge, order {'kept' if ordered else 'broken'}")

    west = [name for name in pins if name not in south and pins[name]["x"] is not None]
    off = [name for name in west if abs(pins[name]["x"] - left) > 0.5]
    report(not off, "west edge", f"{len(west)} clock, reset, axil_ and scan_ pins" if not off else " ".join(off[:5]))

    high = [name for name, pin in pins.items() if pin["layer"] and layer_number(pin["layer"]) > TOP_SIGNAL_LAYER]
    report(not high, "pin layers", f"every signal pin on M{TOP_SIGNAL_LAYER} or below" if not high else " ".join(high[:5]))


def check_layers(design, setup_path):
    with open(setup_path) as setup:
        text = setup.read()
    settings = {name: top for name, low, top in re.findall(r"set (signal_layers|clock_layers) (M\d+)-(M\d+)", text)}
    ok = set(settings) == {"signal_layers", "clock_layers"} and \
        all(layer_number(top) <= TOP_SIGNAL_LAYER for top in settings.values())
    report(ok, "routing layers", f"flow settings {settings}")

    straps = defaultdict(float)
    long_landing = []
    for layer, shape, length in design["special"]:
        if layer in STRAP_LAYERS:
            straps[layer] += length
        elif length > LANDING_UM:
            long_landing.append((layer, shape, length))
    report(not long_landing, "no straps on M3 to M7",
           "only via landing shapes" if not long_landing else f"{len(long_landing)} wires such as {long_landing[0]}")
    report(straps["M8"] > 0 and straps["M9"] > 0, "power mesh",
           f"{straps['M8']:.0f} um on M8, {straps['M9']:.0f} um on M9")
    supply_layers = {pin["layer"] for name, pin in design["pins"].items() if name in ("VDD", "VSS")}
    report(supply_layers == {"M9"}, "supply pins", f"on {sorted(supply_layers)}")


def check_scan(design, masters):
    components = design["components"]
    nets = design["nets"]
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            pin_net[(instance, pin)] = net
            master = masters.get(components[instance]["master"], {"outputs": set()})
            if pin in master["outputs"]:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master_of(instance):
        return components[instance]["master"]

    def is_flop(instance):
        return master_of(instance).startswith("SDF")

    def passes(instance):
        return re.match(r"(BUF|INV|CKINV|HB)", master_of(instance)) is not None

    def clock_port(net):
        seen = 0
        while net in driver and seen < 100:
            instance, pin = driver[net]
            if instance == "PIN":
                return pin
            if master_of(instance).startswith("ICG"):
                net = pin_net.get((instance, "CLK"))
            elif passes(instance):
                net = pin_net.get((instance, "A"))
            else:
                return None
            seen += 1
        return None

    def reach(net, depth=0):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            if pin == "SI" and is_flop(instance):
                found.append(instance)
            elif passes(instance) and pin == "A" and depth < 20:
                found.extend(reach(pin_net.get((instance, "Y")), depth + 1))
        for instance, pin in nets.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
        return found

    flops = [name for name in components if is_flop(name)]
    chained = set()
    bad_domain = []
    bad_end = []
    lengths = []
    chains_ok = True
    for k in range(CORE_CHAINS + 1):
        expected_port = "reg_clk" if k == REGISTER_CHAIN else "clk"
        net = pin_net.get(f"scan_in[{k}]")
        chain = []
        end = None
        while net is not None and len(chain) <= len(flops):
            targets = reach(net)
            if len(targets) != 1:
                end = targets
                break
            target = targets[0]
            if isinstance(target, tuple):
                end = target[1]
                break
            chain.append(target)
            net = pin_net.get((target, "QN"))
        if end != f"scan_out[{k}]" or not chain:
            chains_ok = False
            report(False, f"scan chain {k}", f"broken after {len(chain)} flops: {end}")
            continue
        lengths.append(len(chain))
        chained.update(chain)
        for flop in chain:
            if clock_port(pin_net.get((flop, "CLK"))) != expected_port:
                bad_domain.append(flop)
        if FIRST_STAGE.search(chain[-1]):
            bad_end.append(chain[-1])
    if chains_ok:
        report(True, "scan chains", f"{len(lengths)} chains from scan_in to scan_out, "
               f"{min(lengths)} to {max(lengths)} flops")
    if not chains_ok:
        report(False, "scan domains", "not judged, since a chain is broken")
    else:
        report(not bad_domain, "scan domains",
               f"chains 0 to {CORE_CHAINS - 1} on clk, chain {REGISTER_CHAIN} on reg_clk" if not bad_domain else
               f"{len(bad_domain)} flops on the wrong clock, such as {bad_domain[0]}")
        report(not bad_end, "scan chain ends",
               "no chain ends on a synchronizer's first stage" if not bad_end else " ".join(bad_end))
    missing = [flop for flop in flops if flop not in chained]
    plain = [name for name in components if re.match(r"(DFF|DHL|DLL)", master_of(name))]
    report(not missing and not plain and flops != [], "scan coverage",
           f"{len(flops)} scan flops, every one on a chain" if not missing and not plain and flops else
           f"{len(missing)} scan flops off the chains, {len(plain)} plain flops or latches")

    enable_net = pin_net.get("scan_en")
    enabled = set()
    pending = [enable_net] if enable_net else []
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            if pin == "SE":
                enabled.add(instance)
            elif passes(instance) and pin == "A":
                pending.append(pin_net.get((instance, "Y")))
    loose = [flop for flop in flops if flop not in enabled]
    report(not loose and flops != [], "scan enable",
           "scan_en reaches every scan flop" if not loose and flops else f"{len(loose)} flops without scan_en")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--setup", default="flow/setup.tcl")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x256")]
    print("reading LEF views", flush=True)
    masters = read_lefs(lefs)
    print(f"reading {args.floorplan}", flush=True)
    floorplan = read_def(args.floorplan)
    print(f"reading {args.placed}", flush=True)
    placed = read_def(args.placed)

    if "die" not in placed or not placed["rows"]:
        report(False, "design", "the placed DEF has no die area or rows")
    else:
        check_outline(placed)
        check_utilisation(floorplan, masters, placed, masters)
        check_macros(placed, masters)
        check_pins(placed, args.interface)
        check_layers(placed, args.setup)
        check_scan(placed, masters)

    if failures:
        print(f"floorplan check FAILED: {', '.join(sorted(set(failures)))}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
