#!/usr/bin/env bash
# Netlist against the RTL
set -euo pipefail

# Read the kit folder, the thread count, the netlist, the job name, the RTL
# folder and the synthesis stages
# The netlist, the job and the stages are named relative to the build folder:
# syn/jaleo_me.v for the synthesized netlist, pnr/6_final.v for the routed one.
# The RTL folder holds rtl/files.f, whose paths are relative to it.
platform=$1
threads=$2
netlist=${3:-syn/jaleo_me.v}
job=${4:-equiv}
rtl_root=${5:-.}
hints=${6:-syn/stages}
lib_dir=$platform/lib/NLDM

# Tell a synthesized netlist from a layout netlist, which has scan
case $netlist in
  syn/* | */syn/*) layout=no ;;
  *) layout=yes ;;
esac

# List the SS libraries of every flavour
# Layout repairs may place flops and clock cells of any flavour.
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib; do
    libraries+=("$lib_dir/asap7sc7p5t_$group")
  done
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_64x256.lib")

# Write the reference from the RTL
# The equivalence checker refuses paths through a link and inputs in its own
# folder, so it runs in the real build folder with every input one level down.
build=$(realpath build)
out=$build/$job
mkdir -p "$out"
reference_options=()
if [ $layout = yes ]; then
  reference_options=(--remove-port scan_out)
fi
echo "$job: writing the reference from $rtl_root/rtl/files.f"
(
  cd "$rtl_root"
  gatesyn ref --top jaleo_me $(printf -- '--lib %s ' "${libraries[@]}") --threads "$threads" \
    "${reference_options[@]}" -o "$out/ref.v" --findings "$out/ref.findings" $(cat rtl/files.f)
)

# Take the scan outputs and the taps off a copy of a layout netlist
# The RTL ties scan_out low and the chains drive it, so it is compared only
# in the scan simulation. Tap cells have no pins and no timing view.
design=$netlist
constants=""
if [ $layout = yes ]; then
  design=$job/netlist.v
  echo "$job: copying $netlist without scan outputs and taps"
  sed -e '/^ *scan_out,$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
    -e '/^ *TAPCELL_ASAP7_75t_[LR]* [^ ]* ();$/d' "$build/$netlist" > "$build/$design"
  if grep -q 'output \[15:0\] scan_out' "$build/$design"; then
    echo "$job: the scan outputs are still in the copy" >&2
    exit 1
  fi
  constants="constants: {scan_en: 0}"
fi

# Write the job
# The reference holds x where the RTL leaves a value free (an index past the
# end of an array), so an x there may take any value. Several clocks need the
# control rule off, which leaves glitches and crossings to other checks.
# Functional mode holds scan_en low.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['$job/ref.v', '$job/ref.v.boxes']
  - ['$design', '$job/ref.v.boxes']
verilog_design1_top: 'jaleo_me'
verilog_design2_top: 'jaleo_me'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
$constants
hints: ['$hints']
threads: $threads
budget_wall_s: 1800
report_json: '$job/report.json'
log_file: '$job/eqcheck.log'
JOB

# Prove the netlist; only exit 0 is a pass
echo "$job: proving $netlist against the RTL"
cd "$build"
eqcheck --config "$job/job.yaml"
