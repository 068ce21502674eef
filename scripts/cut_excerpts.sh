#!/bin/bash
# ==============================================================
# cut_excerpts.sh  Report excerpts of a routed run
# ==============================================================

# Usage: scripts/cut_excerpts.sh SIGNOFF_DIR FLOW_DIR RUN > runs/RUN_excerpts.txt
so=$1; flow=$2; run=$3
cut_path() {
    awk '/^Startpoint:/{start=$0} /^Endpoint:/{end=$0} /^Path Group: clk_core/{on=1; print start; print end} on && (/clock clk_core \(rise edge\)|data arrival time|library (setup|hold) time|data required time|slack \(/){print} on && /slack \(/{exit}' "$1"
}
echo "Excerpts of run $run after its ECO, cut from sign-off's timing reports"
echo "(build/signoff/cpr_top/timing/MODE/CORNER/{setup,hold}.rpt), the"
echo "flow's global-route and routing logs and sign-off's layout checks."
echo "Each timing excerpt is the first clk_core path of its report, and this"
echo "file was written by scripts/cut_excerpts.sh."
for mode in func shift; do
    echo; echo "=== worst setup, $mode, slow_1p08V_125C"
    cut_path $so/timing/$mode/slow_1p08V_125C/setup.rpt
    echo; echo "=== worst hold, $mode, fast_1p32V_m40C"
    cut_path $so/timing/$mode/fast_1p32V_m40C/hold.rpt
done
echo; echo "=== global route congestion (5_1_grt)"
grep -A8 'Final congestion report' $flow/logs/ihp-sg13g2/cpr_top/base/5_1_grt.log | tail -8
echo; echo "=== detailed route and ECO"
grep -h 'Number of violations' $flow/logs/ihp-sg13g2/cpr_top/base/5_2_route.log | tail -1
grep -h 'Number of violations\|ANT-0002' $flow/logs/ihp-sg13g2/cpr_top/eco/5_3_fillcell.log | tail -2
