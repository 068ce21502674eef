#!/bin/sh
# ==============================================================
# run.sh  Clock gate edge check of the idle and gap runs
# ==============================================================

# Usage: tests/gating/run.sh [RTL folder], from any directory.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=${GATE_QUIET_WORK:-$root/build/gate-quiet}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

verilator --binary --timing -j "${NUM_CORES:-4}" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module cpr_tb -Mdir "$work/obj" -o sim \
    "$root/tb/cpr_tb.sv" "$root/tests/gating/cpr_gate_probe.sv" \
    "$rtl"/*.v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/tests/power/sg13g2_slgcp_1.v" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "gate-quiet: FAIL, build"; exit 1; }

cd "$root"
timeout 600 "$work/obj/sim" +test=idle,gap > "$work/sim.log" 2>&1 || true
grep -E 'clock gate|BENCH' "$work/sim.log" || true

# a skipped check, a crash or a missing verdict is a failure
if ! grep -q '^BENCH PASS' "$work/sim.log" || grep -q 'clock gate check skipped' "$work/sim.log" \
        || [ "$(grep -c 'clock gates held closed' "$work/sim.log")" -ne 2 ]; then
    echo "gate-quiet: FAIL"
    exit 1
fi
echo "gate-quiet: PASS"
