#!/usr/bin/env bash
# ==============================================================
# signoff.sh  Full build to GDS, sign-off run and own checks
# ==============================================================

set -uo pipefail
cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff-own
. scripts/steps.sh

# The layout repeats exactly only at one thread count, so the flow, the
# ECO and the views keep theirs whatever the sign-off command is given.
cores=${NUM_CORES:-8}
flow_cores=${FLOW_CORES:-4}

# SIGNOFF_RELEASE=1 adds a second sign-off run with the release bars
# (--release), as the release run does. The command refuses --release
# together with --record (run r16), so the release run follows the
# recording run, in a folder of its own.
release=${SIGNOFF_RELEASE:-0}

# Flow from a clean folder
if [ "${SIGNOFF_KEEP_FLOW:-0}" != 1 ]; then
    rm -rf build/flow
fi
expect flow eco
step flow make --no-print-directory finish NUM_CORES="$flow_cores"
step eco  make --no-print-directory eco NUM_CORES="$flow_cores"
if [ "$(cat "$STEP_LOGS/eco.status" "$STEP_LOGS/flow.status" | grep -c '^pass')" -ne 2 ]; then
    summary
    echo "signoff.sh: the flow failed, nothing to sign off"
    exit 1
fi

# Views first, since sign-off compares the committed ones with them
final=FLOW_RESULTS=build/flow/results/ihp-sg13g2/cpr_top/eco
expect views
step views make --no-print-directory views check-views "$final" NUM_CORES="$flow_cores"

# The sign-off command holds the cores it is given. The own checks run
# beside it in three lanes of two or three threads, which share no build
# folder with it or with each other.
expect signoff
if [ "$release" = 1 ]; then
    expect release
fi
(
    step signoff signoff run signoff/cpr_top.toml --record -j "$cores"
    if [ "$release" = 1 ]; then
        step release signoff run signoff/cpr_top.toml --release -j "$cores" --out build/signoff-release
    fi
) &

expect gating gating_bad gating_shared gating_shared_bad confirmed confirmed_bad
(
    step gating        make --no-print-directory check-gating NUM_CORES=2
    step gating_bad    make --no-print-directory check-gating-bad NUM_CORES=2
    step gating_shared make --no-print-directory check-gating-shared NUM_CORES=2
    step gating_shared_bad make --no-print-directory check-gating-shared-bad NUM_CORES=2
    step confirmed     make --no-print-directory check-confirmed-proof
    step confirmed_bad make --no-print-directory check-confirmed-proof-bad
) &

expect gate_quiet operand_hold gate_quiet_bad operand_hold_bad header_wait_bad pilot_wait_bad collide_bad power power_bad
(
    step gate_quiet      make --no-print-directory check-gate-quiet NUM_CORES=3
    step operand_hold    make --no-print-directory check-operand-hold NUM_CORES=3
    step gate_quiet_bad  make --no-print-directory check-gate-quiet-bad NUM_CORES=3
    step operand_hold_bad make --no-print-directory check-operand-hold-bad NUM_CORES=3
    step header_wait_bad make --no-print-directory check-header-wait-bad NUM_CORES=3
    step pilot_wait_bad  make --no-print-directory check-pilot-wait-bad NUM_CORES=3
    step collide_bad     make --no-print-directory check-collide-bad NUM_CORES=3
    step power           make --no-print-directory power "$final" NUM_CORES=3
    step power_bad       make --no-print-directory power-bad "$final" NUM_CORES=3
) &

expect clock clock_bad gated gated_bad scan scan_bad sources sources_bad views_bad pins pins_bad eco_drc_bad \
    macro_antenna macro_antenna_bad
(
    step clock       make --no-print-directory check-clock "$final" NUM_CORES=2
    step clock_bad   make --no-print-directory check-clock-bad "$final" NUM_CORES=2
    step gated       make --no-print-directory check-gated "$final" NUM_CORES=2
    step gated_bad   make --no-print-directory check-gated-bad "$final" NUM_CORES=2
    step scan        make --no-print-directory scan-shift "$final" NUM_CORES=2
    step scan_bad    make --no-print-directory scan-shift-bad "$final" NUM_CORES=2
    step sources     make --no-print-directory check-power-sources "$final" NUM_CORES=2
    step sources_bad make --no-print-directory check-power-sources-bad "$final" NUM_CORES=2
    step views_bad   make --no-print-directory check-views-bad "$final" NUM_CORES=2
    step pins        make --no-print-directory check-pin-table "$final"
    step pins_bad    make --no-print-directory check-pin-table-bad "$final"
    step eco_drc_bad make --no-print-directory check-eco-drc-bad NUM_CORES=2
    step macro_antenna     make --no-print-directory check-macro-antenna NUM_CORES=2
    step macro_antenna_bad make --no-print-directory check-macro-antenna-bad NUM_CORES=2
) &

wait
summary
