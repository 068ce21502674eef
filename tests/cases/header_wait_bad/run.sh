#!/bin/sh
# ==============================================================
# run.sh  Header wait checks against out-of-range inputs
# ==============================================================

# Usage: tests/cases/header_wait_bad/run.sh, from any directory.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases="$root/tests/cases/header_wait_bad/cases.txt"
work=${HEADER_WAIT_BAD_WORK:-$root/build/header-wait-bad}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests="+test=directed,header_order,header_wait +period_ns=8.51"
mkdir -p "$work"

verilator --binary --timing -j "${NUM_CORES:-4}" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module cpr_tb -Mdir "$work/obj" -o sim \
    "$root/tb/cpr_tb.sv" "$root"/rtl/*.v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/tests/power/sg13g2_slgcp_1.v" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "header-wait-bad: FAIL, build"; exit 1; }

cd "$root"
status=0

# The run as committed must pass, so that each failure below comes from
# its own input.
# shellcheck disable=SC2086
timeout 600 "$work/obj/sim" $tests > "$work/good.log" 2>&1 || true
grep -E '^header_wait: [0-9]+ headers|^header_wait: peak' "$work/good.log" || true
if ! grep -q '^BENCH PASS$' "$work/good.log" || grep -q '^BENCH FAIL' "$work/good.log"; then
    echo "header-wait-bad: FAIL, the run as committed does not pass"
    status=1
fi

number=0
while IFS='|' read -r plusargs error; do
    number=$((number + 1))
    plusargs=$(echo "$plusargs" | sed 's/[[:space:]]*$//')
    error=$(echo "$error" | sed 's/^[[:space:]]*//')
    log="$work/case$number.log"
    # shellcheck disable=SC2086
    timeout 600 "$work/obj/sim" $tests $plusargs > "$log" 2>&1 || true
    if grep -q '^BENCH FAIL' "$log" && grep -Eq "$error" "$log"; then
        echo "header-wait-bad: $plusargs fails as expected"
        grep -E "$error" "$log" | head -n 1
    else
        echo "header-wait-bad: FAIL, $plusargs did not report: $error"
        status=1
    fi
done <<CASES
$(grep -v -e '^#' -e '^[[:space:]]*$' "$cases")
CASES

if [ "$status" -eq 0 ]; then
    echo "header-wait-bad: PASS"
fi
exit "$status"
