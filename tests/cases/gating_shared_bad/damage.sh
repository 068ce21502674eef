#!/usr/bin/env bash
# ==============================================================
# damage.sh  Derotator copies with a busy term and a tag dropped
# ==============================================================

set -euo pipefail

good_rtl=$1
bad_root=$2

rm -rf "$bad_root/busy" "$bad_root/tag"
mkdir -p "$bad_root/busy" "$bad_root/tag"
cp "$good_rtl"/*.v "$bad_root/busy"/
cp "$good_rtl"/*.v "$bad_root/tag"/

# Rotate stage left out of busy
sed -i '/carrier_busy = carrier_busy | ({CARRIERS{rotate_valid}} & rotate_carrier);/d' \
    "$bad_root/busy/cpr_derotator.v"
if grep -q 'rotate_valid}} & rotate_carrier' "$bad_root/busy/cpr_derotator.v"; then
    echo "damage.sh: busy in $bad_root/busy/cpr_derotator.v unchanged" >&2
    exit 1
fi

# First symbol of a segment without its carrier tag
sed -i 's/^\(\s*index_carrier\s*<=\) current_carrier;/\1 take_carrier;/' "$bad_root/tag/cpr_derotator.v"
if ! grep -q 'index_carrier\s*<= take_carrier;' "$bad_root/tag/cpr_derotator.v"; then
    echo "damage.sh: index_carrier in $bad_root/tag/cpr_derotator.v unchanged" >&2
    exit 1
fi

diff "$good_rtl/cpr_derotator.v" "$bad_root/busy/cpr_derotator.v" || true
diff "$good_rtl/cpr_derotator.v" "$bad_root/tag/cpr_derotator.v" || true
