#!/usr/bin/env bash
# ==============================================================
# cpr6_signoff.sh  Full pass of cpr6_top to sign-off
# ==============================================================

set -uo pipefail
cd "$(dirname "$0")/.."
STEP_LOGS=build/cpr6_top/signoff-own
. scripts/steps.sh

# The layout repeats exactly only at one thread count, so the flow and
# the ECO keep theirs whatever the sign-off command is given.
cores=${NUM_CORES:-8}
flow_cores=${FLOW_CORES:-4}

results=build/cpr6_top/flow/results/ihp-sg13g2/cpr6_top
level=(LEVEL=cpr6_top "FLOW_RESULTS=$results/eco4")

# Flow from a clean folder
if [ "${SIGNOFF_KEEP_FLOW:-0}" != 1 ]; then
    rm -rf build/cpr6_top/flow
fi
expect flow
step flow make --no-print-directory cpr6-finish NUM_CORES="$flow_cores"

# Sign-off reads the chip's feed points with its configuration, the ECO's
# parasitics run among them. Until the level has its own committed file,
# it is made from the base layout, whose grid the ECO leaves as it is.
# check-power-sources then holds it to the final layout.
if [ ! -f signoff/cpr6_top.power.toml ]; then
    expect power_sources
    step power_sources make --no-print-directory power-sources LEVEL=cpr6_top \
        FLOW_RESULTS="$results/base" NUM_CORES=2
fi

# Four ECO rounds: the second starts from the first's finished database
# with sign-off's parasitics of it, and the third and fourth, which
# change only SRAM clock paths that their probes choose, each from the
# round before.
# With SIGNOFF_KEEP_ECO=1, the rounds' results of an earlier run of the
# same targets are kept, and the steps only find them.
expect eco eco2 eco3 eco4
if [ "${SIGNOFF_KEEP_ECO:-0}" = 1 ]; then
    step eco  test -s "$results/eco/6_final.gds"
    step eco2 test -s "$results/eco2/6_final.gds"
    step eco3 test -s "$results/eco3/6_final.gds"
    step eco4 test -s "$results/eco4/6_final.gds"
else
    step eco  make --no-print-directory cpr6-eco NUM_CORES="$flow_cores"
    step eco2 make --no-print-directory cpr6-eco2 NUM_CORES="$flow_cores"
    step eco3 make --no-print-directory cpr6-eco3 NUM_CORES="$flow_cores"
    step eco4 make --no-print-directory cpr6-eco4 NUM_CORES="$flow_cores"
fi
if [ "$(cat "$STEP_LOGS/eco.status" "$STEP_LOGS/eco2.status" "$STEP_LOGS/eco3.status" "$STEP_LOGS/eco4.status" \
        "$STEP_LOGS/flow.status" | grep -c '^pass')" -ne 5 ]; then
    summary
    echo "cpr6_signoff.sh: the flow failed, nothing to sign off"
    exit 1
fi

# The sign-off command holds the cores it is given. The own checks run
# beside it in two lanes of two or three threads, which share no build
# folder with it or with each other. Every step runs whatever an earlier
# one gave, so that a first pass is recorded in full.
expect signoff
(
    step signoff signoff run signoff/cpr6_top.toml --record -j "$cores" --out build/cpr6_top/signoff
) &

expect operand_hold operand_hold_bad power power_bad
(
    step operand_hold     make --no-print-directory check-operand-hold "${level[@]}" NUM_CORES=3
    step operand_hold_bad make --no-print-directory check-operand-hold-bad "${level[@]}" NUM_CORES=3
    step power            make --no-print-directory power "${level[@]}" NUM_CORES=3
    step power_bad        make --no-print-directory power-bad "${level[@]}" NUM_CORES=3
) &

expect clock clock_bad gated gated_bad scan scan_bad sources sources_bad eco_drc_bad macro_antenna
(
    step clock         make --no-print-directory check-clock "${level[@]}" NUM_CORES=2
    step clock_bad     make --no-print-directory check-clock-bad "${level[@]}" NUM_CORES=2
    step gated         make --no-print-directory check-gated "${level[@]}" NUM_CORES=2
    step gated_bad     make --no-print-directory check-gated-bad "${level[@]}" NUM_CORES=2
    step scan          make --no-print-directory scan-shift "${level[@]}" NUM_CORES=2 SCAN_THREADS=2
    step scan_bad      make --no-print-directory scan-shift-bad "${level[@]}" NUM_CORES=2 SCAN_THREADS=2
    step sources       make --no-print-directory check-power-sources "${level[@]}" NUM_CORES=2
    step sources_bad   make --no-print-directory check-power-sources-bad "${level[@]}" NUM_CORES=2
    step eco_drc_bad   make --no-print-directory check-eco-drc-bad LEVEL=cpr6_top ECO_VARIANT=eco4 NUM_CORES=2
    step macro_antenna make --no-print-directory check-macro-antenna LEVEL=cpr6_top NUM_CORES=2
) &

wait
summary
