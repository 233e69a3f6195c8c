#!/bin/bash
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/st"
cp "$netlist" "$work/net/$DESIGN.v"
cp -r "$stages"/. "$work/st/"

libs=()
for lib in $SLOW_LIBS; do
    libs+=(--lib "$lib")
done
rtl=()
for file in $RTL_FILES; do
    rtl+=("$root/$file")
done

# scan_out is not in the RTL's function, so it leaves both sides
gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

quoted=$(for lib in $SLOW_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/$DESIGN.v', 'ref/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['st']
threads: $THREADS
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
