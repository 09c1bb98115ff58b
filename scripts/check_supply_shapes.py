#!/usr/bin/env python3
"""Supply shapes of jaleo_me against a reference layout"""

import argparse
import hashlib
import sys
import time
from collections import Counter

SUPPLY_NETS = ("VDD", "VSS")
LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SKIPPED_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
                   "PATTERN", "ESTCAP", "XTALK", "SHIELDNET", "VOLTAGE", "SHAPE", "MASK", "WIDTH", "SPACING")
SHOWN = 6

failures = []


class Unreadable(Exception):
    pass


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


# DEF reading
# Shapes are tuples that start with their layer and kind, so that two DEFs
# compare as multisets whatever order their writer keeps:
#   (layer, "rect", x0, y0, x1, y1, mask) in half DEF units, for special
#       wire segments, RECT and rectangular POLYGON shapes
#   (layer, "polygon", points, mask) in half DEF units, from its lowest corner
#   (cut layer, "via", name, orientation, x, y, mask), one for each via of
#       an array
#   (layer, "wire", (x, y, extension), (x, y, extension), mask) for regular
#       wiring, whose width the DEF does not give
# A path's points, NEW parts and via arrays become these shapes one by one,
# and a wire's SHAPE type (STRIPE, FOLLOWPIN, DRCFILL) is not part of it.

class Words:
    """Words of one statement, taken one at a time with a look at the next."""

    def __init__(self, words):
        self.words = words
        self.next = next(words, None)

    def take(self):
        word = self.next
        if word is None:
            raise Unreadable("statement ends early")
        self.next = next(self.words, None)
        return word

    def skip_option(self):
        while self.next not in (None, "+"):
            self.take()


def statement_words(first, lines):
    """Yield the words of a statement from its first line's words on, taking
    further lines as needed, up to its ';', which must end its line."""
    words = first
    while True:
        for index, word in enumerate(words):
            if word == ";":
                if index != len(words) - 1:
                    raise Unreadable(f"words after ';': {' '.join(words[index + 1:index + 6])}")
                return
            yield word
        words = next(lines, "END").split()
        if words[:1] == ["END"]:
            raise Unreadable(f"statement of {' '.join(first[:2])} without its closing ';'")


def point(words, previous):
    """Read ( x y [extension] ), where '*' repeats the previous point's value."""
    if words.take() != "(":
        raise Unreadable("expected '('")
    values = []
    while words.next != ")":
        values.append(words.take())
    words.take()
    if len(values) not in (2, 3) or ("*" in values[:2] and previous is None):
        raise Unreadable(f"point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), int(values[2]) if len(values) == 3 else 0


def rect(layer, first, second, mask):
    (x0, y0), (x1, y1) = first, second
    return layer, "rect", 2 * min(x0, x1), 2 * min(y0, y1), 2 * max(x0, x1), 2 * max(y0, y1), mask


def polygon(layer, points, mask):
    """Return a polygon as a rectangle when it is one, else from its lowest corner, counter-clockwise."""
    xs = {x for x, _ in points}
    ys = {y for _, y in points}
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2 and len(set(points)) == 4 and all(
            a[0] == b[0] or a[1] == b[1] for a, b in zip(points, points[1:] + points[:1])):
        return rect(layer, min(points), max(points), mask)
    doubled = [(2 * x, 2 * y) for x, y in points]
    if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(doubled, doubled[1:] + doubled[:1])) < 0:
        doubled.reverse()
    start = doubled.index(min(doubled))
    return layer, "polygon", tuple(doubled[start:] + doubled[:start]), mask


def segment(layer, width, first, second, mask):
    """Return a special wire segment as its rectangle, or a regular one as its ends."""
    (p0, e0), (p1, e1) = sorted((first, second))
    if width is None:
        return layer, "wire", (*p0, e0), (*p1, e1), mask
    (x0, y0), (x1, y1) = p0, p1
    if x0 == x1:
        return layer, "rect", 2 * x0 - width, 2 * (y0 - e0), 2 * x0 + width, 2 * (y1 + e1), mask
    if y0 == y1:
        return layer, "rect", 2 * (x0 - e0), 2 * y0 - width, 2 * (x1 + e1), 2 * y0 + width, mask
    raise Unreadable(f"{layer} segment {p0} {p1} is not straight")


def via_layers(name, layer, vias):
    """Return the via's bottom, cut and top layers. A via that the DEF does not
    define is taken to stand on the wire's layer, as OpenDB writes vias."""
    if name in vias:
        layers = vias[name][0]
        if layers is None or layer not in (layers[0], layers[2]):
            raise Unreadable(f"via {name} on {layer} joins {layers and ' '.join(layers)}")
        return layers
    if layer not in LAYERS[:-1]:
        raise Unreadable(f"via {name} on {layer}, which has no layer above it in {' '.join(LAYERS)}")
    index = LAYERS.index(layer)
    return LAYERS[index:index + 3]


def read_wiring(words, special, vias, shapes):
    """Read one wiring's paths, the first and each after NEW, into shapes."""
    while True:
        layer = words.take()
        width = int(words.take()) if special else None
        while words.next == "+":
            words.take()
            key = words.take()
            if key != "SHAPE":
                raise Unreadable(f"{layer} wire with + {key}, which this check does not read")
            words.take()
        if words.next != "(":
            raise Unreadable(f"{layer} wire with {words.next}, which this check does not read")
        current = None
        mask = 0
        while words.next not in (None, "+", "NEW"):
            word = words.next
            if word == "(":
                location, extension = point(words, current and current[0])
                if current is not None:
                    shapes.append(segment(layer, width, current, (location, extension), mask))
                current = location, extension
                mask = 0
            elif word == "MASK":
                words.take()
                mask = int(words.take())
            elif word in ("RECT", "VIRTUAL"):
                raise Unreadable(f"{layer} path with {word}, which this check does not read")
            else:
                name = words.take()
                if current is None:
                    raise Unreadable(f"via {name} before any point")
                orientation = words.take() if words.next in ORIENTATIONS else "N"
                columns = rows = 1
                step = (0, 0)
                if words.next == "DO":
                    _, columns, by, rows, step_word, *step = [words.take() for _ in range(7)]
                    if (by, step_word) != ("BY", "STEP"):
                        raise Unreadable(f"via {name}: DO {columns} {by} {rows} {step_word}")
                    columns, rows, step = int(columns), int(rows), (int(step[0]), int(step[1]))
                bottom, cut, top = via_layers(name, layer, vias)
                (x, y), _ = current
                for column in range(columns):
                    for row in range(rows):
                        shapes.append((cut, "via", name, orientation, x + column * step[0], y + row * step[1], mask))
                layer = top if layer == bottom else bottom
                current = (current[0], 0)
                mask = 0
        if words.next != "NEW":
            return
        words.take()


def read_net(words, special, vias):
    """Return a net statement's name, use and shapes."""
    words.take()
    name = words.take()
    use = None
    shapes = []
    while words.next == "(":
        while words.take() != ")":
            pass
    while words.next is not None:
        if words.next != "+":
            raise Unreadable(f"net {name}: unexpected {words.next!r}")
        words.take()
        key = words.take()
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if key == "SHIELD":
                words.take()
            read_wiring(words, special, vias, shapes)
        elif key in ("RECT", "POLYGON"):
            layer = words.take()
            mask = 0
            if words.next == "+":
                words.take()
                if words.take() != "MASK":
                    raise Unreadable(f"net {name}: {key} on {layer} with an unknown option")
                mask = int(words.take())
            points = []
            while words.next == "(":
                points.append(point(words, points[-1] if points else None)[0])
            if key == "RECT" and len(points) == 2:
                shapes.append(rect(layer, *points, mask))
            elif key == "POLYGON" and len(points) >= 3:
                shapes.append(polygon(layer, points, mask))
            else:
                raise Unreadable(f"net {name}: {key} on {layer} with {len(points)} points")
        elif key == "VIA":
            via = words.take()
            mask = 0
            if words.next == "+":
                words.take()
                if words.take() != "MASK":
                    raise Unreadable(f"net {name}: VIA {via} with an unknown option")
                mask = int(words.take())
            orientation = words.take() if words.next in ORIENTATIONS else "N"
            if via not in vias or vias[via][0] is None:
                raise Unreadable(f"net {name}: + VIA {via}, which the DEF's VIAS section does not define")
            while words.next == "(":
                (x, y), _ = point(words, None)
                shapes.append((vias[via][0][1], "via", via, orientation, x, y, mask))
        elif key == "USE":
            use = words.take()
        elif key in SKIPPED_OPTIONS:
            words.skip_option()
        else:
            raise Unreadable(f"net {name}: option + {key}, which this check does not read")
    return name, use, shapes


def read_via(words):
    """Return a VIAS statement's name, its bottom, cut and top layers, and its words."""
    words = list(words)
    name = words[1]
    if "LAYERS" in words:
        index = words.index("LAYERS")
        layers = tuple(words[index + 1:index + 4])
    else:
        layers = tuple(sorted({words[index + 1] for index, word in enumerate(words)
                               if word in ("RECT", "POLYGON") and words[index + 1] in LAYERS}, key=LAYERS.index))
    if len(layers) != 3 or any(layer not in LAYERS for layer in layers):
        layers = None
    return name, layers, tuple(words[2:])


def read_def(path):
    """Return the DEF's units, its via definitions {name: (layers, words)}, and
    its supply nets {name: (use or None for a regular net, Counter of shapes)}.

    The file is read line by line, and only the VIAS, SPECIALNETS and NETS
    sections' statements are split into words, those of NETS only for a
    supply net.
    """
    units = None
    vias = {}
    nets = {}
    seen = set()
    section = None
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] in (["VIAS"], ["SPECIALNETS"], ["NETS"]):
                    section = words[0]
                    seen.add(section)
                continue
            stripped = line.lstrip()
            if stripped.startswith("END"):
                if stripped.split()[:2] != ["END", section]:
                    raise Unreadable(f"{section} section ends with {stripped.strip()!r}")
                section = None
                continue
            if not stripped.startswith("-"):
                continue
            words = stripped.split()
            if section == "VIAS":
                name, layers, definition = read_via(statement_words(words, lines))
                vias[name] = layers, definition
            elif words[1] in SUPPLY_NETS:
                special = section == "SPECIALNETS"
                name, use, shapes = read_net(Words(statement_words(words, lines)), special, vias)
                key = name if special else f"{name} regular"
                if key in nets:
                    raise Unreadable(f"net {name} stated twice in {section}")
                nets[key] = use, Counter(shapes)
    if section is not None:
        raise Unreadable(f"no END {section}")
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    if "SPECIALNETS" not in seen:
        raise Unreadable("no SPECIALNETS section")
    return units, vias, nets


# Comparison

def show(shape, units):
    """Return a shape as DEF units, with its place in um."""
    layer, kind, *data = shape
    mask = f" MASK {data[-1]}" if data[-1] else ""
    if kind == "rect":
        x0, y0, x1, y1 = (value / 2 for value in data[:4])
        return (f"{layer} rect ( {x0:g} {y0:g} ) ( {x1:g} {y1:g} ){mask}, "
                f"at {(x0 + x1) / 2 / units:.3f} {(y0 + y1) / 2 / units:.3f} um")
    if kind == "via":
        name, orientation, x, y = data[:4]
        return f"{layer} via {name} {orientation} at ( {x} {y} ){mask}, at {x / units:.3f} {y / units:.3f} um"
    if kind == "polygon":
        return f"{layer} polygon {' '.join(f'( {x / 2:g} {y / 2:g} )' for x, y in data[0])}{mask}"
    return f"{layer} wire ( {' '.join(map(str, data[0]))} ) ( {' '.join(map(str, data[1]))} ){mask}"


def layer_order(layer):
    return (LAYERS.index(layer), "") if layer in LAYERS else (len(LAYERS), layer)


def compare_net(name, reference, candidate, units):
    """Compare one net's shapes layer by layer; return the reference's count."""
    missing = reference - candidate
    added = candidate - reference
    counts = {role: Counter() for role in ("reference", "candidate")}
    for role, shapes in (("reference", reference), ("candidate", candidate)):
        for shape, number in shapes.items():
            counts[role][shape[0]] += number
    for layer in sorted(counts["reference"].keys() | counts["candidate"].keys(), key=layer_order):
        count, found = counts["reference"][layer], counts["candidate"][layer]
        lost = sorted(shape for shape in missing.elements() if shape[0] == layer)
        new = sorted(shape for shape in added.elements() if shape[0] == layer)
        if not lost and not new:
            report(True, f"{name} {layer}", f"{count} shapes equal")
            continue
        if not found:
            report(False, f"{name} {layer}", f"no shape in the candidate, {count} in the reference")
        elif not count:
            report(False, f"{name} {layer}", f"no shape in the reference, {found} in the candidate")
        else:
            report(False, f"{name} {layer}", f"{len(lost)} of the reference's {count} shapes missing from the "
                                             f"candidate, {len(new)} added ({found} shapes)")
        for label, shapes in (("missing", lost), ("added", new)):
            for shape in shapes[:SHOWN]:
                print(f"  {label} {show(shape, units)}")
            if len(shapes) > SHOWN:
                print(f"  and {len(shapes) - SHOWN} more {label}")
    return sum(reference.values())


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF whose supply shapes are kept")
    parser.add_argument("--candidate", required=True, help="DEF to check")
    args = parser.parse_args()
    start = time.time()

    # Read both layouts
    layouts = {}
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        try:
            print(f"check_supply_shapes: reading the {role} {path}, SHA-256 {digest(path)[:8]}", flush=True)
            layouts[role] = read_def(path)
        except (OSError, Unreadable, ValueError, IndexError) as error:
            report(False, f"read {role}", f"{path}: {error}")
            print("check_supply_shapes: FAILED, a layout could not be read")
            return 1
        _, _, nets = layouts[role]
        counts = ", ".join(f"{net} {sum(shapes.values())}" for net, (_, shapes) in sorted(nets.items()))
        print(f"check_supply_shapes: shapes of {counts or 'no supply net'}, read at {time.time() - start:.1f} s",
              flush=True)
    reference_units, reference_vias, reference_nets = layouts["reference"]
    candidate_units, candidate_vias, candidate_nets = layouts["candidate"]

    # Units, nets and the vias that the nets use
    report(candidate_units == reference_units, "units",
           f"reference {reference_units}, candidate {candidate_units} per um")
    for net in SUPPLY_NETS:
        for role, nets in (("reference", reference_nets), ("candidate", candidate_nets)):
            if net not in nets:
                report(False, f"{role} net {net}", "no special net of that name")
            elif not nets[net][1]:
                report(False, f"{role} net {net}", "a special net without shapes")
    for net in sorted(reference_nets.keys() & candidate_nets.keys()):
        uses = reference_nets[net][0], candidate_nets[net][0]
        if uses[0] != uses[1]:
            report(False, f"net {net} use", f"reference {uses[0]}, candidate {uses[1]}")
    used = {shape[2] for _, shapes in reference_nets.values() for shape in shapes if shape[1] == "via"}
    for via in sorted(used & (reference_vias.keys() | candidate_vias.keys())):
        if reference_vias.get(via) != candidate_vias.get(via):
            report(False, f"via {via}", "defined differently in the VIAS sections, or in one of them only")

    # Shapes, net by net and layer by layer
    compared = 0
    for net in sorted(reference_nets.keys() | candidate_nets.keys()):
        compared += compare_net(net, reference_nets.get(net, (None, Counter()))[1],
                                candidate_nets.get(net, (None, Counter()))[1], reference_units)

    elapsed = time.time() - start
    if failures:
        print(f"check_supply_shapes: FAILED: {', '.join(failures)} ({elapsed:.1f} s)")
        return 1
    print(f"check_supply_shapes: PASS, {compared} shapes of {', '.join(sorted(reference_nets))} equal to the "
          f"reference ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
