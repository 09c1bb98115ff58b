#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)\b.*?^endmodule\b", re.S | re.M)
DECLARED = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)", re.M)
MASTER = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S", re.M)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")

# Edge-triggered stand-ins for the kit's sequential cells
# In Verilator the kit's flop tables let a whole chain shift through in one
# edge, so there the flops and clock gates are modelled with nonblocking
# assignments. These also keep a zero-delay clock tree of any depth free of
# races.
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @({edge} CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule"""
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule"""


def stand_in(master):
    """Edge-triggered model of a sequential cell, or None for another cell"""
    if re.match(r"^SDFH", master):
        return SCAN_FLOP.format(name=master, edge="posedge")
    if re.match(r"^SDFL", master):
        return SCAN_FLOP.format(name=master, edge="negedge")
    if re.match(r"^ICG", master):
        return CLOCK_GATE.format(name=master)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--extra", action="append", default=[],
                        help="model file of the project, whose modules are not copied")
    parser.add_argument("--out", required=True, help="folder for the models and the file list")
    parser.add_argument("--edge-flops", action="store_true",
                        help="model the flops and clock gates with nonblocking assignments")
    args = parser.parse_args()

    # Read the RVT models, leaving out the flow's own flop file (dff.v), which
    # repeats three of them
    kit_files = sorted(path for path in glob.glob(os.path.join(args.kit, "*.v"))
                       if os.path.basename(path) != "dff.v")
    if not kit_files:
        sys.exit(f"cell models: no models in {args.kit}")
    rvt = {}
    for path in kit_files:
        for match in MODULE.finditer(open(path).read()):
            rvt[match.group(1)] = match.group(0)

    # Collect the masters of the netlists and the modules defined elsewhere
    used = set()
    for path in args.netlist:
        used.update(MASTER.findall(open(path).read()))
    extra = set()
    for path in args.extra:
        extra.update(DECLARED.findall(open(path).read()))
    defined = set(rvt) | extra

    # Replace the sequential cells in use, RVT ones too
    copies = []
    missing = []
    replaced = set()
    if args.edge_flops:
        for master in sorted(used - extra):
            if SEQUENTIAL.match(master):
                model = stand_in(master)
                if model is None:
                    missing.append(master)
                else:
                    copies.append(model)
                    replaced.add(master)
        for name in replaced:
            rvt.pop(name, None)

    # Copy the RVT model under each LVT and SLVT name in use
    # The kit's Verilog models name the RVT flavour only.
    for master in sorted(used - defined - replaced):
        base = master.rsplit("_", 1)[0]
        source = rvt.get(f"{base}_R")
        if source is None:
            missing.append(master)
            continue
        copies.append(re.sub(r"^module\s+\S+?_R\b", f"module {master}", source, count=1))
    if missing:
        sys.exit("cell models: no model for " + ", ".join(missing))

    os.makedirs(args.out, exist_ok=True)
    aliases = os.path.join(args.out, "cell_flavours.v")
    with open(aliases, "w") as out:
        out.write("// Cell models for gate-level simulation, written by scripts/cell_models.py\n")
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(copies) + "\n")

    # Leave the kit's sequential file out where its cells are replaced
    listed = kit_files
    if args.edge_flops:
        listed = [path for path in kit_files if "_SEQ_" not in os.path.basename(path)]
    with open(os.path.join(args.out, "cells.f"), "w") as listing:
        listing.write("".join(f"{path}\n" for path in listed + [aliases] + args.extra))
    print(f"cell models: {len(copies)} models written for {len(used)} masters in {aliases}, "
          f"{len(replaced)} sequential cells replaced")


if __name__ == "__main__":
    main()
