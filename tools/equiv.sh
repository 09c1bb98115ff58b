#!/usr/bin/env bash
# Synthesized netlist against the RTL
set -euo pipefail

# Read the kit folder and the thread count
platform=$1
threads=$2
lib_dir=$platform/lib/NLDM

# List the SS libraries of the synthesis
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries+=("$lib_dir/asap7sc7p5t_$group")
  done
done
libraries+=("$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_64x256.lib")

# Write the reference from the RTL
# The equivalence checker refuses paths through a link and inputs in its own
# folder, so it runs in the real build folder with every input one level down.
build=$(realpath build)
mkdir -p "$build/equiv"
echo "equiv: writing the reference"
gatesyn ref --top jaleo_me $(printf -- '--lib %s ' "${libraries[@]}") --threads "$threads" \
  -o "$build/equiv/ref.v" --findings "$build/equiv/ref.findings" $(cat rtl/files.f)

# Write the job
# The reference holds x where the RTL leaves a value free (an index past the
# end of an array), so an x there may take any value. Several clocks need the
# control rule off, which leaves glitches and crossings to other checks.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$build/equiv/job.yaml" <<JOB
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['syn/jaleo_me.v', 'equiv/ref.v.boxes']
verilog_design1_top: 'jaleo_me'
verilog_design2_top: 'jaleo_me'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
hints: ['syn/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'equiv/report.json'
log_file: 'equiv/eqcheck.log'
JOB

# Prove the netlist; only exit 0 is a pass
echo "equiv: proving syn/jaleo_me.v against the RTL"
cd "$build"
eqcheck --config equiv/job.yaml
