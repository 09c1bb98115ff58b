#!/usr/bin/env bash
# Four-state reset simulation in Poppy
set -uo pipefail

# Read the build folder, the thread count and the netlist (none for the RTL)
out=$1
threads=${2:-4}
netlist=${3:-}
platform=${PLATFORM:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"

# List the files
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "reset sim: FAIL missing input $netlist"
    exit 1
  fi
  design=$netlist
  python3 scripts/cell_models.py --kit "$platform/verilog/stdcell" --netlist "$netlist" \
    --extra macros/fakeram_256x128.v --extra macros/fakeram7_64x256.v \
    $(for file in tb/cells/*.v; do echo "--extra $file"; done) \
    --out "$out/cells" || exit 1
  { cat "$out/cells/cells.f"; echo "$netlist"; echo tb/reset/jme_reset_tb.sv; } > "$out/files.f"
else
  design=RTL
  rtl_root=${JME_RTL_ROOT:-.}
  design="RTL in $rtl_root"
  { ls macros/*.v tb/cells/*.v; sed "s|^|$rtl_root/|" "$rtl_root/rtl/files.f"; echo tb/reset/jme_reset_tb.sv; } > "$out/files.f"
fi

# Run from an unknown start, without cell delays or timing checks
echo "reset sim: running $design in Poppy, log in $out/sim.log"
start=$(date +%s)
timeout 1800 poppy sim -f "$out/files.f" --top jme_reset_tb --timescale 1ns/1ps -nospecify \
  --seed 1 --threads "$threads" --build-threads "$threads" < /dev/null > "$out/sim.log" 2>&1
code=$?
echo "reset sim: finished in $(( $(date +%s) - start )) s with exit code $code"
grep -E "^reset:|^RESET" "$out/sim.log"

# Judge by the exit code and the verdict line
if [ $code -eq 0 ] && grep -q "^RESET PASS" "$out/sim.log" && ! grep -q "^RESET FAIL" "$out/sim.log"; then
  echo "reset sim: PASS"
  exit 0
fi
echo "reset sim: FAIL, last lines of $out/sim.log:"
tail -n 5 "$out/sim.log"
exit 1
