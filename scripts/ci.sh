#!/usr/bin/env bash
# ==============================================================
# ci.sh  Landing checks of cpr_top and cpr6_top, in six lanes
# ==============================================================

set -uo pipefail
cd "$(dirname "$0")/.."
STEP_LOGS=build/ci/steps
. scripts/steps.sh

# A PARTIAL verdict is what --only and --early give; OPEN means every
# failure is listed in signoff/pending.
signoff_verdict() {
    local config=$1
    local log=$2
    shift 2
    signoff run "$config" "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq "^SIGNOFF (PARTIAL|OPEN|PASS)"
}

place=build/flow/results/ihp-sg13g2/cpr_top/base/3_place.odb

# Each lane holds two to four threads, and the lanes share no build folder.
expect model cases function fourstate
(
    step model      make --no-print-directory model-test
    step cases      make --no-print-directory check-cases
    step function   signoff_verdict signoff/cpr_top.toml build/ci/function.log \
        --only lock,design,bench,coverage,mutants --out build/ci/so-function -j 4
    step fourstate  make --no-print-directory fourstate
) &

expect gate_quiet operand_hold gating gating_bad gating_shared
(
    step gate_quiet make --no-print-directory check-gate-quiet
    step operand_hold make --no-print-directory check-operand-hold
    step gating     make --no-print-directory check-gating NUM_CORES=4
    step gating_bad make --no-print-directory check-gating-bad NUM_CORES=4
    step gating_shared make --no-print-directory check-gating-shared NUM_CORES=4
) &

expect gate_quiet_bad confirmed confirmed_bad collide_bad cpr6_proof1 cpr6_proof1_bad cpr6_proof24 cpr6_proof24_bad
(
    step gate_quiet_bad make --no-print-directory check-gate-quiet-bad
    step confirmed  make --no-print-directory check-confirmed-proof
    step confirmed_bad make --no-print-directory check-confirmed-proof-bad
    step collide_bad make --no-print-directory check-collide-bad NUM_CORES=4
    step cpr6_proof1 make --no-print-directory cpr6-check-mutant1-proof
    step cpr6_proof1_bad make --no-print-directory cpr6-check-mutant1-proof-bad
    step cpr6_proof24 make --no-print-directory cpr6-check-mutant24-proof
    step cpr6_proof24_bad make --no-print-directory cpr6-check-mutant24-proof-bad
) &

# The release checks run on one thread, two while both netlists are
# synthesized.
expect operand_hold_bad view_names view_names_bad equivalence equivalence_bad
(
    step operand_hold_bad make --no-print-directory check-operand-hold-bad NUM_CORES=2
    step view_names make --no-print-directory check-view-names
    step view_names_bad make --no-print-directory check-view-names-bad
    step equivalence make --no-print-directory check-release-equivalence
    step equivalence_bad make --no-print-directory check-release-equivalence-bad
) &

expect place floorplan floorplan_bad gated gated_bad early
(
    step place      make --no-print-directory ci-place
    step floorplan  make --no-print-directory check-floorplan NUM_CORES=4
    step floorplan_bad make --no-print-directory check-floorplan-bad NUM_CORES=4
    step gated      make --no-print-directory check-gated CLOCK_ODB=$place CLOCK_WORK=build/ci/clock NUM_CORES=4
    step gated_bad  make --no-print-directory check-gated-bad CLOCK_ODB=$place CLOCK_WORK=build/ci/clock NUM_CORES=4
    step early      signoff_verdict signoff/cpr_top.toml build/ci/early.log --early $place \
        --out build/ci/so-early -j 4
) &

# The six-carrier derivative's model, cases and function group
expect cpr6_model cpr6_model_bad cpr6_cases cpr6_cases_bad pin_choose pin_choose_bad cpr6_function
(
    step cpr6_model make --no-print-directory cpr6-model-test
    step cpr6_model_bad make --no-print-directory cpr6-model-test-bad
    step cpr6_cases make --no-print-directory cpr6-check-cases
    step cpr6_cases_bad make --no-print-directory cpr6-check-cases-bad
    step pin_choose make --no-print-directory check-pin-choose
    step pin_choose_bad make --no-print-directory check-pin-choose-bad
    step cpr6_function signoff_verdict signoff/cpr6_top.toml build/ci/cpr6-function.log \
        --only lock,design,bench,coverage,mutants --out build/ci/so6-function -j 4
) &

wait
summary
