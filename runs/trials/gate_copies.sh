#!/bin/bash
# Clock gate copies: tree-stage trials on the placed database
#
# Usage, from the project's root after 'make place':
#   make trial-gate-copies TRIAL=name
# The trial runs the tree stage of flow/scripts/cts.tcl, with the hooks of
# runs/trials/gate_copies.tcl at three points, up to the scan restitch, and
# prints the clk latency at SS on the placement estimate. It writes
# $FLOW_DIR/trials/gate_copies/NAME.{tcl,log,odb} and changes no stage's
# database.
set -euo pipefail
name=${1:?trial name}
out=$FLOW_DIR/trials/gate_copies
mkdir -p "$out"

# Settings of each trial
clocking=copies; group=0; master=""; cts_args=""; balance=1; tune=0; tune_leaves=0
case $name in
    stock) clocking=stock ;;
    macro_tree_16) group=16; master=ICGx3_ASAP7_75t_L
        cts_args="-clk_nets {clk cfg_clk} -macro_clustering_size 2 -macro_clustering_max_diameter 30" ;;
    macro_tree_16_tuned) group=16; master=ICGx3_ASAP7_75t_L; balance=0; tune=1
        cts_args="-clk_nets {clk cfg_clk} -macro_clustering_size 2 -macro_clustering_max_diameter 30" ;;
    subtrees_10) group=10; master=ICGx2_ASAP7_75t_R ;;
    stand_ins_16) clocking=stand_ins; group=16; master=ICGx3_ASAP7_75t_L; balance=0; tune=1 ;;
    stand_ins_24) clocking=stand_ins; group=24; master=ICGx4_ASAP7_75t_L; balance=0; tune=1 ;;
    leaf_gates) clocking=leaf_gates; balance=0 ;;
    no_gates) clocking=no_gates; balance=0 ;;
    *) echo "gate_copies: unknown trial $name" >&2; exit 1 ;;
esac

# Cut the tree stage at its section headings and place the hooks
cts=flow/scripts/cts.tcl
for heading in "# Build the trees" "# Buffer every clock wire longer than 40 um" "# Stitch the scan chains again on the built tree"; do
    if [ "$(grep -cxF "$heading" $cts)" != 1 ]; then
        echo "gate_copies: $cts has no single line '$heading'" >&2; exit 1
    fi
done
for line in "balance_clock clk 8" "    -dont_use_dummy_load \\"; do
    if [ "$(grep -cxF -- "$line" $cts)" != 1 ]; then
        echo "gate_copies: $cts has no single line '$line'" >&2; exit 1
    fi
done
scripts=$(cd flow/scripts && pwd)
{
    echo "array set ::trial {name $name clocking $clocking group $group master {$master} balance $balance tune $tune tune_leaves $tune_leaves}"
    echo "set ::trial(cts_args) {$cts_args}"
    sed -n '1,/^# Build the trees$/p' $cts | sed '$d' | sed "s|\[file dirname \[info script\]\]|$scripts|"
    echo "source $(pwd)/runs/trials/gate_copies.tcl"
    echo "trial_before_tree"
    sed -n '/^# Build the trees$/,/^# Buffer every clock wire longer than 40 um$/p' $cts | sed '$d' \
        | sed 's|^    -dont_use_dummy_load \\$|    -dont_use_dummy_load {*}$::trial(cts_args) \\|'
    echo "trial_after_tree"
    sed -n '/^# Buffer every clock wire longer than 40 um$/,/^# Stitch the scan chains again on the built tree$/p' $cts | sed '$d' \
        | sed 's|^balance_clock clk 8$|trial_balance|'
    echo "trial_report"
} > "$out/$name.tcl"
echo "gate_copies: trial $name, log in $out/$name.log"
INPUT_DB=$FLOW_DIR/5_2_place.odb TRIAL_DB=$out/$name.odb $OPENROAD "$out/$name.tcl" > "$out/$name.log" 2>&1 || { tail -20 "$out/$name.log"; exit 1; }
grep "^trial" "$out/$name.log"
