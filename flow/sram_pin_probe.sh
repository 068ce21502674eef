#!/usr/bin/env bash
# ==============================================================
# sram_pin_probe.sh  flow/sram_pin_probe.tcl at slow, typ and fast
# ==============================================================

# Usage: sram_pin_probe.sh ODB OUT_DIR [LIST]
# One session a corner, side by side, each with two threads. Without
# LIST, every candidate of PROBE_CELLS and PROBE_SIZES is tried; with it,
# only the changes that it lists. Fails if any session fails.

set -uo pipefail
odb=$1
out=$2
list=${3:-}
mkdir -p "$out"
pids=()
for corner in slow typ fast; do
    PROBE_ODB=$odb PROBE_CORNER=$corner PROBE_OUT=$out/$corner.txt PROBE_LIST=$list \
        timeout 3600 openroad -exit -no_init -threads 2 flow/sram_pin_probe.tcl \
        > "$out/$corner.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for corner in slow typ fast; do
    tail -n 1 "$out/$corner.log"
    grep -q "^sram_pin_probe $corner: " "$out/$corner.log" || status=1
done
exit $status
