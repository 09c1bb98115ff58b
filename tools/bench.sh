#!/usr/bin/env bash
# Testbench runs in Verilator and Poppy
set -uo pipefail

# Read the simulator (verilator, four-state or both), the build folder, the
# design description and the sign-off configuration that names the macro models
simulator=${1:-both}
out=${2:-build/bench}
design=${3:-design.json}
config=${4:-signoff/jaleo_me.toml}
mkdir -p "$out"

# Collect the files, top, period and runs from the design description
# The bench's own folder, which holds the cell models, is the one of the file
# named after the bench top, so a patched copy reads its own cells.
echo "bench: reading $design and $config"
python3 - "$out" "$design" "$config" <<'PYTHON' || exit 1
import glob, json, os, sys, tomllib
out, design_path, config_path = sys.argv[1:4]
design = json.load(open(design_path))
config = tomllib.load(open(config_path, "rb"))
bench = design["bench"]
models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
top_file = next(path for path in bench["files"] if os.path.basename(path).split(".")[0] == bench["top"])
bench_folder = os.path.dirname(top_file)
cells = sorted(glob.glob(f"{bench_folder}/cells/*.v"))
folders = list(dict.fromkeys(bench.get("inc", []) + [bench_folder]))
with open(f"{out}/files.f", "w") as listing:
    listing.write("".join(f"+incdir+{folder}\n" for folder in folders))
    listing.write("".join(f"{path}\n" for path in models + cells + design["files"] + bench["files"]))
with open(f"{out}/runs.txt", "w") as runs:
    runs.write("".join(f"{run}\n" for run in bench.get("plusargs") or [""]))
with open(f"{out}/top.txt", "w") as top:
    top.write(f"{bench['top']} {design['clocks'][0]['period_ns']:g}\n")
PYTHON
read -r top period < "$out/top.txt"

passed=0
failed=0

# Judge one run by its exit code and its last line
# The simulators' own report lines start with "- " and are skipped.
judge() {
  local label=$1 code=$2 log=$3
  local last
  last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$last" = "BENCH PASS" ]; then
    echo "bench: $label pass"
    passed=$((passed + 1))
  else
    echo "bench: $label FAIL, last lines of $log:"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

# Build and run in Verilator
if [ "$simulator" = verilator ] || [ "$simulator" = both ]; then
  echo "bench: building $top in Verilator"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$out/verilator" -o "$top" -f "$out/files.f" > "$out/verilator.log" 2>&1; then
    number=0
    while read -r plusargs; do
      number=$((number + 1))
      log="$out/verilator_$number.log"
      timeout 600 "$out/verilator/$top" $plusargs "+period_ns=$period" < /dev/null > "$log" 2>&1
      judge "verilator $plusargs" $? "$log"
    done < "$out/runs.txt"
  else
    echo "bench: Verilator build FAILED, last lines of $out/verilator.log:"
    tail -n 20 "$out/verilator.log"
    failed=$((failed + 1))
  fi
fi

# Run in Poppy, which compiles each run itself
if [ "$simulator" = four-state ] || [ "$simulator" = both ]; then
  number=0
  while read -r plusargs; do
    number=$((number + 1))
    log="$out/poppy_$number.log"
    echo "bench: running $top in Poppy, $plusargs"
    timeout 1200 poppy sim -f "$out/files.f" --timescale 1ns/1ps --top "$top" --seed "$number" \
      $plusargs "+period_ns=$period" < /dev/null > "$log" 2>&1
    judge "poppy $plusargs" $? "$log"
  done < "$out/runs.txt"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
