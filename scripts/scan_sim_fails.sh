#!/usr/bin/env bash
# Scan shift simulation on two faulty netlists, each of which must fail
set -uo pipefail

# Read the good netlist, its chain list, the build folder and the thread count
netlist=$1
chains=$2
out=$3
threads=${4:-4}
mkdir -p "$out"
wrong=""

for fault in exchange tie; do
  # Make the faulty copy
  echo "scan sim fails: $fault copy of $netlist"
  if ! python3 scripts/scan_bad_netlist.py --netlist "$netlist" --chains "$chains" \
      --fault "$fault" --out "$out/$fault.v"; then
    echo "scan sim fails: FAIL could not make the $fault copy"
    wrong="$wrong $fault"
    continue
  fi

  # Run the check, which must reject it
  if scripts/scan_sim.sh "$out/$fault.v" "$chains" "$out/$fault" "$threads"; then
    echo "scan sim fails: FAIL the $fault copy passed"
    wrong="$wrong $fault"
  else
    echo "scan sim fails: the $fault copy was rejected, as it must be"
  fi
  rm -f "$out/$fault.v"
done

if [ -n "$wrong" ]; then
  echo "scan sim fails: FAIL:$wrong"
  exit 1
fi
echo "scan sim fails: PASS, both faulty copies rejected"
