"""Flat gate-level netlist reader"""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Netlist:
    """Instances of one flat module, with their pin connections"""

    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.sinks = {}
        self.drivers = {}
        self.lines = {}
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.readlines()
        current = None
        for number, line in enumerate(text):
            if current is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                master, name = match.groups()
                name = plain_name(name)
                current = name
                self.masters[name] = master
                self.pins[name] = {}
                self.lines[name] = [number]
            else:
                self.lines[current].append(number)
            for pin, net in CONNECTION.findall(line):
                if net:
                    self.pins[current][pin] = plain_name(net.strip())
            if ");" in line:
                current = None

    def index(self, outputs):
        """Build net to sink and net to driver maps, given output pin names"""
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))


def plain_name(name):
    """Verilog name without the escape and its closing space"""
    if name.startswith("\\"):
        return name[1:].rstrip()
    return name


def verilog_name(name):
    """Name as written in Verilog, escaped when it is not a simple identifier"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def from_database(name):
    """Plain name of one that the layout database wrote with escaped brackets"""
    return name.replace("\\", "")
