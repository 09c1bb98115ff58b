#!/usr/bin/env bash
# Reduction testbench in Verilator
set -uo pipefail

# Read the build folder and the thread count
out=${1:-build/reduce}
threads=${2:-4}
mkdir -p "$out"

# Build the testbench with the reduction and its clock gates
echo "reduce sim: building in Verilator, log in $out/verilator.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --timescale 1ns/1ps \
    --top-module jme_reduce_tb -Mdir "$out/obj" -o jme_reduce_tb \
    tb/cells/ICGx1_ASAP7_75t_L.v rtl/jme_clock_gate.sv rtl/jme_reduce.sv tb/reduce/jme_reduce_tb.sv \
    > "$out/verilator.log" 2>&1; then
  echo "reduce sim: FAIL, the build failed, last lines of $out/verilator.log:"
  tail -n 20 "$out/verilator.log"
  exit 1
fi

# Run and judge by the exit code and the verdict line
timeout 300 "$out/obj/jme_reduce_tb" < /dev/null > "$out/sim.log" 2>&1
code=$?
grep -E "^reduce:|^REDUCE" "$out/sim.log" | head -n 30
if [ $code -eq 0 ] && grep -q "^REDUCE PASS" "$out/sim.log" && ! grep -q "^REDUCE FAIL" "$out/sim.log"; then
  echo "reduce sim: PASS"
  exit 0
fi
echo "reduce sim: FAIL, last lines of $out/sim.log:"
grep -v "^- " "$out/sim.log" | tail -n 5
exit 1
