#!/bin/sh
# eqcheck of a level's layout netlist against its RTL, with scan held off
#   tools/equiv.sh LEVEL NETLIST FOLDER
# FOLDER is made under the build tree; eqcheck runs in its real path with
# the inputs one folder below, because it refuses links and inputs in its
# working folder. Only exit code 0 passes.
set -e

level=$1
netlist=$2
folder=$3

rm -rf "$folder"
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)

# Reference without the scan outputs, which only the layout drives
lib_options=$(for lib in $LIBS; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top "$level" $lib_options --remove-port scan_out -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# The netlist without its scan outputs, kept as inner wires
python3 scripts/drop_port.py "$netlist" scan_out > "$work/in/net.v"

libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $level: eqcheck exit $status (0 is the only pass)"
    exit 1
fi
echo "equivalence of $level: proved"
