#!/bin/sh
# ==============================================================
# run.sh  Four-state reset check of cpr_top under Icarus
# ==============================================================

# Usage: tests/fourstate/run.sh [RTL folder], from any directory.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=${FOURSTATE_WORK:-$root/build/fourstate}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

iverilog -g2012 -DFUNCTIONAL -s cpr_fourstate_tb -o "$work/fourstate.vvp" \
    "$root/tests/fourstate/cpr_fourstate_tb.v" \
    "$root/tests/fourstate/sg13g2_slgcp_1.v" \
    "$rtl"/*.v \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

cd "$root"
vvp -n "$work/fourstate.vvp" > "$work/fourstate.log" 2>&1 || true
cat "$work/fourstate.log"

# a crash or a missing verdict is a failure
if ! grep -qx "FOURSTATE PASS" "$work/fourstate.log" || grep -q "FAIL" "$work/fourstate.log"; then
    echo "fourstate: FAIL" >&2
    exit 1
fi
echo "fourstate: PASS"
