#!/usr/bin/env bash
# ==============================================================
# signoff.sh  Full build to GDS, sign-off run and own checks
# ==============================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-own

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "build/signoff-own/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s), see build/signoff-own/$name.log"
    fi
    tail -n 15 "build/signoff-own/$name.log"
}

# Flow from a clean folder
if [ "${SIGNOFF_KEEP_FLOW:-0}" != 1 ]; then
    rm -rf build/flow
fi
step flow make --no-print-directory finish NUM_CORES="${NUM_CORES:-8}"
step eco  make --no-print-directory eco NUM_CORES="${NUM_CORES:-8}"
if [ "$failed" -ne 0 ]; then
    echo "signoff.sh: the flow failed, nothing to sign off"
    exit 1
fi

# Hold proofs of the clock gate enables
step gating        make --no-print-directory check-gating
step gating_bad    make --no-print-directory check-gating-bad
step gating_shared make --no-print-directory check-gating-shared
step gating_shared_bad make --no-print-directory check-gating-shared-bad
step gate_quiet    make --no-print-directory check-gate-quiet
step gate_quiet_bad make --no-print-directory check-gate-quiet-bad

# Proof that the tracker needs no reset of confirmed
step confirmed     make --no-print-directory check-confirmed-proof
step confirmed_bad make --no-print-directory check-confirmed-proof-bad

# Failing inputs of the bench's wait checks
step header_wait_bad make --no-print-directory check-header-wait-bad NUM_CORES="${NUM_CORES:-8}"
step pilot_wait_bad  make --no-print-directory check-pilot-wait-bad NUM_CORES="${NUM_CORES:-8}"

# Own figures on the final layout, which is the eco variant
final=FLOW_RESULTS=build/flow/results/ihp-sg13g2/cpr_top/eco
step clock       make --no-print-directory check-clock "$final"
step clock_bad   make --no-print-directory check-clock-bad "$final"
step gated       make --no-print-directory check-gated "$final"
step gated_bad   make --no-print-directory check-gated-bad "$final"
step scan        make --no-print-directory scan-shift "$final"
step scan_bad    make --no-print-directory scan-shift-bad "$final"
step power       make --no-print-directory power "$final"
step power_bad   make --no-print-directory power-bad "$final"
step sources     make --no-print-directory check-power-sources "$final"
step views       make --no-print-directory views check-views "$final"
step views_bad   make --no-print-directory check-views-bad "$final"
step sources_bad make --no-print-directory check-power-sources-bad "$final"

# Sign-off command, which renews runs/signoff.csv. OPEN means every
# failure stands in signoff/pending.
step signoff signoff run signoff/cpr_top.toml --record

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
