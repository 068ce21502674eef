#!/usr/bin/env bash
# ==============================================================
# ci.sh  Landing checks of cpr_top, one step each
# ==============================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A PARTIAL verdict is what --only and --early give; OPEN means every
# failure is listed in signoff/pending.
signoff_verdict() {
    local log=$1
    shift
    signoff run signoff/cpr_top.toml "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq "^SIGNOFF (PARTIAL|OPEN|PASS)"
}

step model      make --no-print-directory model-test
step cases      make --no-print-directory check-cases
step function   signoff_verdict build/ci/function.log --only lock,design,bench,coverage,mutants
step fourstate  make --no-print-directory fourstate
step gating     make --no-print-directory check-gating
step gating_bad make --no-print-directory check-gating-bad
step gating_shared make --no-print-directory check-gating-shared
step confirmed  make --no-print-directory check-confirmed-proof
step confirmed_bad make --no-print-directory check-confirmed-proof-bad
step gate_quiet make --no-print-directory check-gate-quiet
step gate_quiet_bad make --no-print-directory check-gate-quiet-bad
step place      make --no-print-directory ci-place
step floorplan  make --no-print-directory check-floorplan
step floorplan_bad make --no-print-directory check-floorplan-bad
step gated     make --no-print-directory check-gated CLOCK_ODB=build/flow/results/ihp-sg13g2/cpr_top/base/3_place.odb CLOCK_WORK=build/ci/clock
step gated_bad make --no-print-directory check-gated-bad CLOCK_ODB=build/flow/results/ihp-sg13g2/cpr_top/base/3_place.odb CLOCK_WORK=build/ci/clock
step early      signoff_verdict build/ci/early.log --early build/flow/results/ihp-sg13g2/cpr_top/base/3_place.odb

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
