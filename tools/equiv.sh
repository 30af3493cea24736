#!/bin/bash
# usage: tools/equiv.sh LAYOUT.def|NETLIST.v SYNTH_FOLDER WORK_FOLDER THREADS [RENAMES]
# RENAMES: instances of the layout that take another name in the compared copy, a pair a line (spare
# flip-flops that hold a change's new registers take the registers' names, so that eqcheck pairs them)
set -euo pipefail

layout=$(realpath "$1")
synth=$(realpath "$2")
threads=$4
mkdir -p "$3"
work=$(realpath "$3")
root=$(pwd)
platform=$FLOW_HOME/platforms/asap7
libraries=$platform/lib/NLDM

# eqcheck refuses inputs in its own folder and paths through links, so they go one folder down
rm -rf "$work/reference" "$work/netlist" "$work/stages"
mkdir -p "$work/reference" "$work/netlist"
cp -r "$synth/stages" "$work/stages"

cells=()
for flavour in LVT SLVT RVT; do
    cells+=("$libraries/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
    for group in INVBUF_${flavour}_SS_nldm_220122 SIMPLE_${flavour}_SS_nldm_211120 AO_${flavour}_SS_nldm_211120 OA_${flavour}_SS_nldm_211120; do
        cells+=("$libraries/asap7sc7p5t_$group.lib.gz")
    done
done
cells+=("$libraries/fakeram7_2048x39.lib" "$libraries/fakeregfile_64x64.lib")

# netlist of the layout
if [[ $layout == *.def ]]; then
    LAYOUT_DEF=$layout NETLIST_OUT=$work/netlist/layout.v \
        laypnr -no_init -no_splash -exit -threads "$threads" -log "$work/netlist_from_def.log" "$root/tools/netlist_from_def.tcl"
else
    cp "$layout" "$work/netlist/layout.v"
fi

# The scan outputs are not functional, so they leave both designs and scan_en is held low in the job.
if [[ $# -ge 5 ]]; then
    python3 "$root/tools/rename_instances.py" "$5" "$work/netlist/layout.v" "$work/netlist/renamed.v"
    mv "$work/netlist/renamed.v" "$work/netlist/layout.v"
fi
python3 "$root/tools/remove_output.py" scan_out "$work/netlist/layout.v" "$work/netlist/height_engine.v"
sources=(rtl/height_engine_pkg.sv)
for file in rtl/*.sv; do
    [[ $file == rtl/height_engine_pkg.sv ]] || sources+=("$file")
done
gatesyn ref --top height_engine --lib "$libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$libraries/fakeram7_2048x39.lib" --lib "$libraries/fakeregfile_64x64.lib" \
    --remove-port scan_out --findings "$work/reference/findings.txt" \
    -o "$work/reference/height_engine.v" "${sources[@]}" 2> "$work/reference.log"

quoted=$(printf "'%s', " "${cells[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['reference/height_engine.v', 'reference/height_engine.v.boxes']
  - ['netlist/height_engine.v', 'reference/height_engine.v.boxes']
verilog_design1_top: 'height_engine'
verilog_design2_top: 'height_engine'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
EOF

cd "$work"
eqcheck --config job.yaml
