#!/usr/bin/env bash
# ==============================================================
# damage.sh  RTL copy without tracker_pending in pending
# ==============================================================

set -euo pipefail

good_rtl=$1
bad_rtl=$2

rm -rf "$bad_rtl"
mkdir -p "$bad_rtl"
cp "$good_rtl"/*.v "$bad_rtl"/

# The edit must take, or the check would run on good RTL.
sed -i 's/^\(\s*assign pending = .*\) | tracker_pending;/\1;/' "$bad_rtl/cpr_carrier.v"
if grep -q 'assign pending = .*tracker_pending' "$bad_rtl/cpr_carrier.v"; then
    echo "damage.sh: pending in $bad_rtl/cpr_carrier.v unchanged" >&2
    exit 1
fi
grep -n 'assign pending' "$bad_rtl/cpr_carrier.v"
