#!/usr/bin/env bash
# Scan shift simulation of a netlist in Verilator
set -uo pipefail

# Read the netlist, the chain list, the build folder and the thread count
netlist=$1
chains=$2
out=$3
threads=${4:-4}
platform=${PLATFORM:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan sim: FAIL missing input $file"
    exit 1
  fi
done
mkdir -p "$out"
failed=0

# Write the cell models
echo "scan sim: cell models for $netlist"
python3 scripts/cell_models.py --kit "$platform/verilog/stdcell" --netlist "$netlist" \
  --extra macros/fakeram_256x128.v --extra macros/fakeram7_64x256.v \
  $(for file in tb/cells/*.v; do echo "--extra $file"; done) \
  --edge-flops --out "$out/cells" || exit 1

# Check the chain list and write the taps
python3 scripts/scan_chains.py --netlist "$netlist" --chains "$chains" --out "$out" || failed=1
if [ ! -f "$out/scan_taps.svh" ]; then
  echo "scan sim: FAIL no taps written"
  exit 1
fi

# Build the testbench with the netlist
# The C++ is compiled without optimisation: the run takes seconds, the
# optimised build a quarter of an hour.
echo "scan sim: building in Verilator, log in $out/verilator.log"
rm -rf "$out/obj"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --timescale 1ns/1ps --x-initial unique --top-module jme_scan_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out/obj" -o jme_scan_tb +incdir+"$out" -f "$out/cells/cells.f" \
    "$netlist" tb/scan/jme_scan_tb.sv > "$out/verilator.log" 2>&1; then
  echo "scan sim: FAIL Verilator build, last lines of $out/verilator.log:"
  tail -n 20 "$out/verilator.log"
  exit 1
fi
echo "scan sim: built in $(( $(date +%s) - start )) s"

# Shift and judge
# The flops start from random values, so the first bits out of each chain
# are not compared.
echo "scan sim: shifting, log in $out/sim.log"
timeout 600 "$out/obj/jme_scan_tb" +verilator+rand+reset+2 +verilator+seed+1 < /dev/null > "$out/sim.log" 2>&1
code=$?
if [ $code -ne 0 ]; then
  echo "scan sim: FAIL simulation exit code $code"
  failed=1
fi
python3 scripts/scan_report.py --log "$out/sim.log" --table "$out/chain_table.txt" || failed=1

if [ $failed -ne 0 ]; then
  echo "scan sim: FAIL"
  exit 1
fi
echo "scan sim: PASS"
