#!/bin/bash
# eqcheck.sh TOP DATABASE STAGES WORK -- RTL..
# Liberty in EQ_LIBS, scan ports in EQ_SCAN_OUT and EQ_SCAN_ENABLE, clocks in EQ_CLOCKS.
set -euo pipefail

top=$1
database=$(realpath "$2")
stages=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
shift 5
rtl=("$@")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
cd "$work"

# reference, without the scan outputs that stitching gives a function
lib_args=()
for lib in $EQ_LIBS; do
  lib_args+=(--lib "$lib")
done
${SYNTH_EXE:-gatesyn} ref --top "$top" "${lib_args[@]}" --remove-port "$EQ_SCAN_OUT" \
  --findings in/findings.txt -o in/reference.v "${rtl[@]}" > reference.log 2>&1

# netlist of the placed database, without the scan outputs and the cells that have no function
cat > in/netlist.tcl <<EOF
read_db $database
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {$EQ_SCAN_OUT\[*} [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} in/netlist.v
EOF
${PNR_EXE:-laypnr} -exit in/netlist.tcl > netlist.log 2>&1
rm -rf in/stages
cp -r "$stages" in/stages

libs=$(printf "'%s', " $EQ_LIBS)
clocks=$(printf "'%s', " $EQ_CLOCKS)
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {$EQ_SCAN_ENABLE: 0}
hints: ['in/stages']
budget_wall_s: ${EQ_WALL:-1800}
threads: ${EQ_THREADS:-8}
report_json: report.json
log_file: eqcheck.log
EOF

set +e
${EQCHECK_EXE:-eqcheck} --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
exit $status
