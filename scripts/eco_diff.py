#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and a resynthesized one"""

import argparse
import glob
import gzip
import json
import random
import re
import sys
import time

FLOP = re.compile(r"^(SDFH|DFFHQN)x")
CLOCK_GATE = re.compile(r"^ICGx")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
SCAN_PINS = {"SE", "SI"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# Liberty functions
def liberty_cells(paths, wanted):
    """{cell: {pin: (direction, function, bus width)}} of the wanted cells"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():block_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                inner = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", inner)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
                width = None
                if pin.group(1) == "bus":
                    bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", inner).group(1)
                    bits = re.search(r"type\s*\(\s*\"?" + bus_type + r"\"?\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)", text)
                    width = int(bits.group(1))
                pins[pin.group(2)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None, width)
            cells[name] = pins
    return cells


def block_end(text, start):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.end()
    raise ValueError("unbalanced braces")


def compile_function(expression, mask):
    """Liberty Boolean function as a Python function of {pin: vector}"""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    code = compile(f"({text}) & mask", expression, "eval")
    return lambda v: eval(code, {"mask": mask}, {"v": v})


# Netlists
class Design:
    """One flat module: ports, instances and their connections"""

    def __init__(self, path):
        self.inputs, self.outputs = [], []
        self.instances = {}
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for kind, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name.strip())
                bits = [name]
                if bus:
                    high, low = map(int, bus[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$", re.S | re.M)
        for master, name, connections in statement.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections, re.S):
                if net.startswith("{"):
                    pins[pin] = [plain(bit.strip()) for bit in net[1:-1].split(",")][::-1]
                elif net:
                    pins[pin] = plain(net.strip())
            self.instances[plain(name)] = (master, pins)
        if "assign" in re.findall(r"^\s*(assign)\b", body, re.M):
            raise SystemExit(f"{path}: assign statements are not supported")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


# Simulation
class Simulation:
    """Bit-parallel values of every net, from random register states and inputs"""

    def __init__(self, design, cells, leaves, width, constants):
        self.design, self.cells, self.leaves = design, cells, leaves
        self.mask = (1 << width) - 1
        self.functions = {}
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in design.instances.items():
            for pin, net in pins.items():
                for bit, one in enumerate(net if isinstance(net, list) else [net]):
                    direction = cells[master][pin][0] if pin in cells[master] else None
                    if direction == "output":
                        self.drivers[one] = (name, pin, bit)
                    else:
                        self.loads.setdefault(one, []).append((name, pin, bit))
        for port in design.inputs:
            self.values[port] = constants.get(port, leaves(("port", port)))
        self.evaluate()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master][pin][1], self.mask)
        return self.functions[key]

    def source(self, net):
        """Value of a net that no combinational cell drives, or None"""
        driver = self.drivers.get(net)
        if driver is None:
            return self.values.get(net, 0)
        name, pin, bit = driver
        master = self.design.instances[name][0]
        if FLOP.match(master):
            return self.mask ^ self.leaves(("register", register_name(name)))
        if CLOCK_GATE.match(master):
            return self.leaves(("clock", name))
        if master.split("_ASAP7")[0] in TIE:
            return self.mask * TIE[master.split("_ASAP7")[0]]
        if not self.cells[master][pin][1]:
            return self.leaves(("macro", name, pin, bit))
        return None

    def evaluate(self):
        pending = {}
        order = []
        for name, (master, pins) in self.design.instances.items():
            if FLOP.match(master) or CLOCK_GATE.match(master):
                continue
            outputs = [pin for pin in pins if self.cells[master].get(pin, ("",))[0] == "output" and self.cells[master][pin][1]]
            if outputs:
                inputs = [net for pin, net in pins.items() if pin not in outputs and isinstance(net, str)]
                pending[name] = inputs
                order.append(name)
        done = set()
        for net in self.drivers:
            if net not in self.values:
                value = self.source(net)
                if value is not None:
                    self.values[net] = value
        # Evaluate in topological order, iteratively
        ready = {}
        for name in order:
            ready[name] = sum(1 for net in pending[name] if net not in self.values)
        waiting = {}
        for name in order:
            for net in pending[name]:
                if net not in self.values:
                    waiting.setdefault(net, []).append(name)
        queue = [name for name in order if ready[name] == 0]
        while queue:
            name = queue.pop()
            if name in done:
                continue
            done.add(name)
            master, pins = self.design.instances[name]
            inputs = {pin: self.values.get(net, 0) for pin, net in pins.items() if isinstance(net, str)}
            for pin, net in pins.items():
                info = self.cells[master].get(pin)
                if info and info[0] == "output" and info[1]:
                    self.values[net] = self.function(master, pin)(inputs)
                    for load in waiting.pop(net, []):
                        ready[load] -= 1
                        if ready[load] == 0:
                            queue.append(load)
        if len(done) != len(order):
            stuck = [name for name in order if name not in done][:5]
            raise SystemExit(f"combinational loop or undriven input at {stuck}")

    def support(self, net, limit):
        """Leaf keys of a net's cone, or None past limit"""
        leaves, seen, stack = set(), set(), [net]
        while stack:
            one = stack.pop()
            if one in seen:
                continue
            seen.add(one)
            key = self.leaf_key(one)
            if key is not None:
                leaves.add(key)
                if len(leaves) > limit:
                    return None
                continue
            name, pin, _ = self.drivers[one]
            stack.extend(other for other_pin, other in self.design.instances[name][1].items()
                         if isinstance(other, str) and self.cells[self.design.instances[name][0]][other_pin][0] != "output")
        return leaves

    def leaf_key(self, net):
        """Key of a net that the simulation takes as a leaf, else None"""
        driver = self.drivers.get(net)
        if driver is None:
            return ("port", net) if net in self.design.inputs else ("constant", net)
        name, pin, bit = driver
        master = self.design.instances[name][0]
        if FLOP.match(master):
            return ("register", register_name(name))
        if CLOCK_GATE.match(master):
            return ("clock", name)
        if master.split("_ASAP7")[0] in TIE:
            return ("constant", TIE[master.split("_ASAP7")[0]])
        if not self.cells[master][pin][1]:
            return ("macro", name, pin, bit)
        return None

    def cone_value(self, net, assign, mask, memo):
        """Value of a net from the given leaf values"""
        stack = [net]
        while stack:
            one = stack[-1]
            if one in memo:
                stack.pop()
                continue
            key = self.leaf_key(one)
            if key is not None:
                if key[0] == "constant":
                    memo[one] = mask if key[1] in (1, "1'b1") else 0
                elif key[0] == "port" and key[1] == "scan_en":
                    memo[one] = 0
                else:
                    value = assign(key)
                    memo[one] = mask ^ value if key[0] == "register" else value
                stack.pop()
                continue
            name, pin, _ = self.drivers[one]
            master, pins = self.design.instances[name]
            inputs = {other_pin: other for other_pin, other in pins.items()
                      if isinstance(other, str) and self.cells[master][other_pin][0] != "output"}
            todo = [other for other in inputs.values() if other not in memo]
            if todo:
                stack.extend(todo)
                continue
            values = {other_pin: memo[other] for other_pin, other in inputs.items()}
            memo[one] = self.function(master, pin)(values) & mask
            stack.pop()
        return memo[net]

    def endpoints(self, scan_outputs):
        """{endpoint: value} of flop data, clock gate enables, macro inputs and outputs"""
        ends = {}
        for name, (master, pins) in self.design.instances.items():
            if FLOP.match(master):
                ends[("register", register_name(name))] = self.values.get(pins.get("D"), 0)
            elif CLOCK_GATE.match(master):
                ends[("enable", name)] = self.values.get(pins.get("ENA"), 0)
            elif master in MACROS:
                for pin, net in pins.items():
                    if self.cells[master][pin][0] != "output" and pin != "clk":
                        for bit, one in enumerate(net if isinstance(net, list) else [net]):
                            ends[("macro", name, pin, bit)] = self.values.get(one, 0)
        for port in self.design.outputs:
            if not any(port.startswith(prefix) for prefix in scan_outputs):
                ends[("output", port)] = self.values.get(port, 0)
        return ends


MACROS = {"fakeram_256x128", "fakeram7_64x256"}


def random_leaves(width, seed):
    """Leaf values: segments of the vector hold ones at densities from 1/16 to 15/16"""
    densities = [(1, 2), (1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 16), (15, 16)]
    segment = width // len(densities)
    cache = {}

    def leaf(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for index, (ones, parts) in enumerate(densities):
                bits = 0
                # draw each density from fair bits
                depth = parts.bit_length() - 1
                draws = [generator.getrandbits(segment) for _ in range(depth)]
                combined = draws[0]
                for draw in draws[1:]:
                    combined &= draw
                bits = combined if ones == 1 else ((1 << segment) - 1) ^ combined
                value |= bits << (index * segment)
            cache[key] = value
        return cache[key]
    return leaf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--placed", help="DEF of the database, for the cell places")
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--seed", default="eco1")
    parser.add_argument("--exhaustive", type=int, default=16, help="most leaves of a cone compared on every value")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", help="patch as JSON")
    parser.add_argument("--edits", help="edits for the layout session")
    parser.add_argument("--compare", action="store_true",
                        help="only compare the endpoints, and fail if any differs")
    arguments = parser.parse_args()

    print("eco diff: reading the netlists")
    database = Design(arguments.database)
    new = Design(arguments.new)
    masters = {master for design in (database, new) for master, _ in design.instances.values()}
    cells = liberty_cells(sorted(path for pattern in arguments.liberty for path in glob.glob(pattern)), masters)
    missing = masters - cells.keys() - {m for m in masters if m.startswith("TAPCELL")}
    if missing:
        raise SystemExit(f"eco diff: no Liberty for {sorted(missing)[:5]}")
    for name in [name for name, (master, _) in database.instances.items() if master.startswith("TAPCELL")]:
        del database.instances[name]

    # Simulate both netlists from the same leaves
    print(f"eco diff: simulating {len(database.instances)} and {len(new.instances)} cells, {arguments.width} vectors")
    leaves = random_leaves(arguments.width, arguments.seed)
    constants = {"scan_en": 0}
    old_sim = Simulation(database, cells, leaves, arguments.width, constants)
    new_sim = Simulation(new, cells, leaves, arguments.width, constants)
    old_ends = old_sim.endpoints(["scan_out"])
    new_ends = new_sim.endpoints(["scan_out"])

    # Compare the endpoints
    # Random values rarely reach a wide decode, so every equal-looking register
    # whose cone has few leaves is also compared on all values of its leaves.
    exhaustive = set()
    strict_keys = {}

    def exhaustive_assign(patterns, mask):
        def assign(leaf):
            return patterns[leaf] if leaf in patterns else leaves(leaf) & mask
        return assign
    started = time.time()
    known = {}
    for net, value in old_sim.values.items():
        known.setdefault(hash(value), []).append(value)
    novel = {net for net, (name, pin, _) in new_sim.drivers.items()
             if new_sim.leaf_key(net) is None
             and (new_sim.values.get(net) in (0, new_sim.mask) or new_sim.values.get(net) not in known.get(hash(new_sim.values.get(net)), []))}
    width = arguments.width
    rare = {net for net in novel if min(bin(new_sim.values[net]).count("1"), width - bin(new_sim.values[net]).count("1")) < width // 64}
    print(f"eco diff: {len(novel)} new nets without an equal database net, {len(rare)} of them rare, {time.time() - started:.0f} s")
    suspects, stack, seen = set(), list(rare), set(rare)
    while stack:
        net = stack.pop()
        for name, pin, _ in new_sim.loads.get(net, []):
            master, pins = new.instances[name]
            if FLOP.match(master):
                suspects.add(("register", register_name(name)))
                continue
            for other_pin, other in pins.items():
                if isinstance(other, str) and cells[master][other_pin][0] == "output" and other not in seen:
                    seen.add(other)
                    stack.append(other)
    print(f"eco diff: {len(suspects)} registers read a rare new net")
    old_data = {register_name(name): pins.get("D") for name, (master, pins) in database.instances.items() if FLOP.match(master)}
    new_data = {register_name(name): pins.get("D") for name, (master, pins) in new.instances.items() if FLOP.match(master)}
    limit = arguments.exhaustive
    for key in new_ends:
        if key not in suspects or key not in old_ends or new_ends[key] != old_ends[key]:
            continue
        leaves_new = new_sim.support(new_data[key[1]], limit)
        leaves_old = old_sim.support(old_data[key[1]], limit) if leaves_new is not None else None
        if leaves_new is None or leaves_old is None:
            continue
        keys = sorted(leaves_new | leaves_old, key=str)
        if len(keys) > limit:
            continue
        mask = (1 << (1 << len(keys))) - 1
        patterns = {}
        for index, leaf in enumerate(keys):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            while pattern.bit_length() < (1 << len(keys)):
                pattern |= pattern << (2 * block)
            patterns[leaf] = pattern & mask
        assign = exhaustive_assign(patterns, mask)
        if new_sim.cone_value(new_data[key[1]], assign, mask, {}) != old_sim.cone_value(old_data[key[1]], assign, mask, {}):
            new_ends[key] = None
            strict_keys[key] = (assign, mask)
        exhaustive.add(key)
    unchecked = [key for key in suspects if key not in exhaustive and key in old_ends and new_ends[key] == old_ends[key]]
    print(f"eco diff: {len(exhaustive)} of them compared on every value of up to {limit} leaves, "
          f"{len(unchecked)} too wide for that, left to random values and the equivalence proof")
    changed = sorted(key for key in new_ends if key in old_ends and new_ends[key] != old_ends[key])
    added = sorted(key for key in new_ends if key not in old_ends)
    removed = sorted(key for key in old_ends if key not in new_ends)
    print(f"eco diff: {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed")
    for key in changed + added:
        print("  ", "changed" if key in changed else "added", " ".join(map(str, key)))
    if arguments.compare:
        if changed or added or removed:
            print(f"eco compare: FAIL, {len(changed)} endpoints differ, {len(added)} only in the new netlist, "
                  f"{len(removed)} only in the layout")
            raise SystemExit(1)
        print(f"eco compare: PASS, {len(new_ends)} endpoints agree")
        return
    if removed:
        raise SystemExit(f"eco diff: endpoints removed, which this ECO does not handle: {removed[:5]}")
    unsupported = [key for key in changed + added if key[0] not in ("register",)]
    if unsupported:
        raise SystemExit(f"eco diff: only register endpoints are patched, found {unsupported[:5]}")

    # Index the database nets by value
    # A port net is never reused: every input port has its own buffer, whose
    # output carries the same value and is where new loads must go.
    by_value = {}
    for net, value in old_sim.values.items():
        if net in old_sim.drivers and net not in database.inputs and net not in database.outputs:
            by_value.setdefault(hash(value), []).append(net)

    new_flops = {name: (master, pins) for name, (master, pins) in new.instances.items()
                 if FLOP.match(master) and ("register", register_name(name)) in added}
    database_flops = {register_name(name): name for name, (master, _) in database.instances.items() if FLOP.match(master)}

    # Read the cell places, to take the nearest of several equal nets
    places = {}
    if arguments.placed:
        text = open(arguments.placed).read()
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M | re.S):
            places[name.replace("\\", "")] = (int(x), int(y))

    def distance(net, point):
        driver = old_sim.drivers.get(net)
        if point is None or driver is None or driver[0] not in places:
            return 0 if driver else 1
        x, y = places[driver[0]]
        return abs(x - point[0]) + abs(y - point[1])

    target = [None]
    cells_out, mapped, count = [], {}, [0]

    def fresh(kind):
        count[0] += 1
        return f"{arguments.prefix}{kind}{count[0]}"

    def rare_value(value):
        """A value too close to a constant for a match to mean equal functions"""
        ones = bin(value).count("1")
        return min(ones, arguments.width - ones) < arguments.width // 64

    def map_net(net, strict=None):
        """Database net that carries the new netlist's net, creating cells as needed

        With strict, (assign, mask, new values, old values, map), a net is
        taken from the database only where both agree on every value of the
        leaves that assign gives."""
        table = strict[4] if strict else mapped
        if net in table:
            return table[net]
        value = new_sim.values.get(net)
        driver = new_sim.drivers.get(net)
        result = None
        if driver and driver[0] in new_flops:
            result = {"new": f"{arguments.prefix}{register_name(driver[0])}_q"}
        elif value is not None and not rare_value(value):
            candidates = [one for one in by_value.get(hash(value), []) if old_sim.values[one] == value]
            if strict:
                assign, mask, new_memo, old_memo, _ = strict
                wanted = new_sim.cone_value(net, assign, mask, new_memo)
                candidates = [one for one in candidates if old_sim.cone_value(one, assign, mask, old_memo) == wanted]
            if candidates:
                result = {"net": min(candidates, key=lambda one: distance(one, target[0]))}
        if result is None and driver and new.instances[driver[0]][0].split("_ASAP7")[0] in TIE:
            result = {"tie": 1 if value else 0}
        if result is None:
            if driver is None:
                raise SystemExit(f"eco diff: new net {net} has no driver and no match")
            name, pin, _ = driver
            master, pins = new.instances[name]
            connections = {}
            for other_pin, other_net in pins.items():
                if cells[master][other_pin][0] == "output":
                    table[other_net] = connections[other_pin] = {"new": fresh("net")}
            for other_pin, other_net in pins.items():
                if other_pin not in connections:
                    connections[other_pin] = map_net(other_net, strict)
            cells_out.append({"name": fresh("cell"), "master": master, "pins": connections, "from": name})
            result = table[net]
        table[net] = result
        return result

    def cost(net, memo, budget=40):
        """Cells that map_net would add for a net, up to a budget"""
        if net in mapped or net in memo:
            return 0
        memo[net] = 0
        value = new_sim.values.get(net)
        driver = new_sim.drivers.get(net)
        if driver is None or driver[0] in new_flops:
            return 0
        if not rare_value(value) and any(old_sim.values[one] == value for one in by_value.get(hash(value), [])):
            return 0
        total = 1
        master, pins = new.instances[driver[0]]
        for pin, other in pins.items():
            if isinstance(other, str) and cells[master][pin][0] != "output" and total < budget:
                total += cost(other, memo, budget)
        return total

    def gate(master, pins):
        output = {"new": fresh("net")}
        cells_out.append({"name": fresh("cell"), "master": f"{master}_ASAP7_75t_SL",
                          "pins": pins | {"Y": output}, "from": "rectify"})
        return output

    inverted = {}

    def inverse(select):
        """Database net of the complement of a new netlist net"""
        if select not in inverted:
            value = new_sim.mask ^ new_sim.values[select]
            candidates = [] if rare_value(value) else [one for one in by_value.get(hash(value), []) if old_sim.values[one] == value]
            inverted[select] = {"net": candidates[0]} if candidates else gate("INVx1", {"A": map_net(select)})
        return inverted[select]

    def rectify(new_net, old_net):
        """Patch that keeps the old data net where the new function agrees with it"""
        new_value, old_value = new_sim.values[new_net], old_sim.values[old_net]
        difference = new_value ^ old_value
        if bin(difference).count("1") < 64:
            return None
        cone, stack = [], [new_net]
        seen = {new_net}
        while stack and len(cone) < 400:
            net = stack.pop(0)
            driver = new_sim.drivers.get(net)
            if driver is None or driver[0] in new_flops or FLOP.match(new.instances[driver[0]][0]):
                continue
            master, pins = new.instances[driver[0]]
            for pin, other in pins.items():
                if isinstance(other, str) and cells[master][pin][0] != "output" and other not in seen:
                    seen.add(other)
                    cone.append(other)
                    stack.append(other)
        best = None
        for select in cone:
            value = new_sim.values.get(select)
            if value is None or rare_value(value):
                continue
            for polarity in (0, 1):
                covers = value ^ (new_sim.mask * polarity)
                if not covers or difference & ~covers & new_sim.mask:
                    continue
                if not new_value & covers:
                    other, extra = 0, 1
                elif new_value & covers == covers:
                    other, extra = 1, 0
                else:
                    matches = [net for net in cone if not rare_value(new_sim.values.get(net, 0))
                               and (new_sim.values.get(net, -1) ^ new_value) & covers == 0]
                    if not matches:
                        continue
                    other, extra = matches[0], 2
                price = cost(select, {}) + extra + (select not in inverted if polarity else 0) + 1
                if best is None or price < best[0]:
                    best = (price, select, polarity, other)
        return best

    def build(best, old_net):
        _, select, polarity, other = best
        # the select is high where the new function leaves the old net
        high = inverse(select) if polarity else map_net(select)
        low = map_net(select) if polarity else inverse(select)
        if other == 0:
            return gate("AND2x2", {"A": {"net": old_net}, "B": low})
        if other == 1:
            return gate("OR2x2", {"A": {"net": old_net}, "B": high})
        return gate("AO22x1", {"A1": high, "A2": map_net(other), "B1": low, "B2": {"net": old_net}})

    # Rectify or copy the changed cones
    reconnect, flops_out = [], []
    rectified = 0
    for key in changed:
        name = register_name(key[1])
        new_name = next(n for n in new.instances if FLOP.match(new.instances[n][0]) and register_name(n) == name)
        target[0] = places.get(database_flops[name])
        new_net = new.instances[new_name][1]["D"]
        old_net = database.instances[database_flops[name]][1]["D"]
        patched = None
        best = rectify(new_net, old_net)
        if best is not None and best[0] <= cost(new_net, {}):
            patched = build(best, old_net)
            rectified += 1
        # A change that only the exhaustive compare found is copied with every
        # reused net checked on all values of the cone's leaves.
        strict = None
        if key in strict_keys:
            assign, mask = strict_keys[key]
            strict = (assign, mask, {}, {}, {})
        reconnect.append({"instance": database_flops[name], "pin": "D", "net": patched or map_net(new_net, strict)})
    print(f"eco diff: {rectified} of {len(changed)} changed registers keep their old data net behind a select")
    for key in added:
        new_name = next(n for n in new_flops if register_name(n) == key[1])
        master, pins = new_flops[new_name]
        target[0] = None
        clock_driver = new_sim.drivers.get(pins["CLK"])
        clock = pins["CLK"] if clock_driver is None else clock_driver[0]
        flops_out.append({"name": new_name, "master": master,
                          "output": f"{arguments.prefix}{register_name(new_name)}_q",
                          "data": map_net(pins["D"]), "clock": clock})

    # Sweep the gates that drive nothing once the data pins are moved
    loads = {net: list(sinks) for net, sinks in old_sim.loads.items()}
    for change in reconnect:
        old_net = database.instances[change["instance"]][1]["D"]
        loads[old_net] = [load for load in loads[old_net] if load[0] != change["instance"] or load[1] != "D"]
    kept = {ref["net"] for ref in [change["net"] for change in reconnect] + [flop["data"] for flop in flops_out]
            + [pin for cell in cells_out for pin in cell["pins"].values()] if "net" in ref}
    dead, queue = set(), [change for change in reconnect]
    queue = [database.instances[change["instance"]][1]["D"] for change in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in kept or net in database.outputs:
            continue
        driver = old_sim.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        master, pins = database.instances[name]
        if name in dead or FLOP.match(master) or CLOCK_GATE.match(master) or master in MACROS:
            continue
        outputs = [net for pin, net in pins.items() if cells[master][pin][0] == "output"]
        if any(loads.get(other) or other in kept for other in outputs):
            continue
        dead.add(name)
        for pin, other in pins.items():
            if cells[master][pin][0] != "output" and isinstance(other, str):
                loads[other] = [load for load in loads.get(other, []) if load[0] != name]
                queue.append(other)

    patch = {
        "changed": [" ".join(map(str, key)) for key in changed],
        "added": [" ".join(map(str, key)) for key in added],
        "cells": cells_out,
        "flops": flops_out,
        "reconnect": reconnect,
        "remove": sorted(dead),
        "figures": {"endpoints_changed": len(changed), "flops_added": len(flops_out),
                    "cells_added": len(cells_out) + len(flops_out), "cells_removed": len(dead),
                    "nets_reused": sum(1 for ref in mapped.values() if "net" in ref)},
    }
    with open(arguments.output, "w") as handle:
        json.dump(patch, handle, indent=1)

    # Write the edits for the layout session, a command a line
    def net_name(ref):
        return ref.get("net") or ref.get("new") or f"tie{ref['tie']}"

    new_nets = sorted({ref["new"] for cell in cells_out for ref in cell["pins"].values() if "new" in ref}
                      | {flop["output"] for flop in flops_out})
    with open(arguments.edits, "w") as handle:
        for net in new_nets:
            handle.write(f"net\t{net}\n")
        for cell in cells_out:
            handle.write(f"cell\t{cell['name']}\t{cell['master']}\n")
            for pin, ref in sorted(cell["pins"].items()):
                handle.write(f"connect\t{cell['name']}\t{pin}\t{net_name(ref)}\n")
        for flop in flops_out:
            handle.write(f"flop\t{flop['name']}\t{flop['master']}\t{flop['output']}\t{net_name(flop['data'])}\t{flop['clock']}\n")
        for change in reconnect:
            handle.write(f"move\t{change['instance']}\t{change['pin']}\t{net_name(change['net'])}\n")
        for name in sorted(dead):
            handle.write(f"remove\t{name}\n")
    print(f"eco diff: layout edits in {arguments.edits}")
    print(f"eco diff: {json.dumps(patch['figures'])}")
    print(f"eco diff: patch in {arguments.output}")


if __name__ == "__main__":
    main()
