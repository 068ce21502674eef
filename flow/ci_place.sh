#!/usr/bin/env bash
# ==============================================================
# ci_place.sh  Flow through placement with its CI checks
# ==============================================================

set -euo pipefail
cd "$(dirname "$0")/.."

work=${FLOW_WORK:-build/flow}
results=$work/results/ihp-sg13g2/cpr_top/base
log=$work/ci_place.log
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Flow, from a clean folder
make place FLOW_WORK="$work" > "$log" 2>&1 || {
    tail -40 "$log"
    echo "ci_place: the flow failed, see $log"
    exit 1
}
flow_seconds=$((SECONDS - start))
grep -h "^[0-9]_[0-9a-z_]* \+[0-9]\+ " "$log" || true

# Constraints, legality and supplies
make "$work/flow_settings.sh" FLOW_WORK="$work" > /dev/null
. "./$work/flow_settings.sh"
status=0
CHECK_ODB="$results/3_place.odb" openroad -exit -no_init -threads 4 flow/place_checks.tcl \
    > "$work/place_checks.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) |passed, ' "$work/place_checks.log" || true
sdc_log=$(sed -n '/^SDC_READ_BEGIN$/,/^SDC_READ_END$/p' "$work/place_checks.log")
if grep -q -E 'WARNING|ERROR' <<< "$sdc_log"; then
    echo "$sdc_log"
    echo "FAIL sdc_names: the SDC names an object that does not exist"
    status=1
else
    echo "PASS sdc_names: every name in the SDC matches an object"
fi

echo "ci_place: flow ${flow_seconds} s, checks $((SECONDS - start - flow_seconds)) s"
exit $status
