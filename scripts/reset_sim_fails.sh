#!/usr/bin/env bash
# Reset simulation on a netlist with one unknown control flop, which must fail
set -uo pipefail

# Read the good netlist, the build folder and the thread count
netlist=$1
out=$2
threads=${3:-4}
mkdir -p "$out"

# Make the faulty copy
echo "reset sim fails: copy of $netlist with res_valid_q loading X"
if ! python3 scripts/reset_bad_netlist.py --netlist "$netlist" --out "$out/unknown_flop.v"; then
  echo "reset sim fails: FAIL could not make the faulty copy"
  exit 1
fi

# Run the check, which must reject it
if tools/reset_sim.sh "$out/unknown_flop" "$threads" "$out/unknown_flop.v"; then
  rm -f "$out/unknown_flop.v"
  echo "reset sim fails: FAIL the faulty copy passed"
  exit 1
fi
rm -f "$out/unknown_flop.v"
if ! grep -q "^reset: res_valid .*UNKNOWN" "$out/unknown_flop/sim.log"; then
  echo "reset sim fails: FAIL the faulty copy was rejected, but not for res_valid"
  exit 1
fi
echo "reset sim fails: PASS, the faulty copy was rejected for res_valid"
