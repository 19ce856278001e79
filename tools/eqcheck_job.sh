#!/bin/sh
set -eu
level=$1
clocks=$2
budget=$3
threads=$4
liberty=$5

list() {
    printf '['
    separator=''
    for item in $1; do
        printf "%s'%s'" "$separator" "$item"
        separator=', '
    done
    printf ']'
}

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$level.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(list "$liberty")
mode: replace
golden_x: free
coarse_cells: true
clock: $(list "$clocks")
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: report.json
JOB

# Several clocks: the checker's pulse rule can't follow the crossings, which the sign-off crossings check covers.
set -- $clocks
if [ $# -gt 1 ]; then
    echo 'control_rule: off'
fi
