# ==============================================================
# steps.sh  Step runner of ci.sh and signoff.sh
# ==============================================================

# Sourced with STEP_LOGS set. Steps of one lane run in order, lanes run
# side by side, and each step keeps its output in STEP_LOGS/NAME.log.

mkdir -p "$STEP_LOGS"
rm -f "$STEP_LOGS"/*.status
step_names=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=FAIL
    echo "=== $name"
    if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
        verdict=pass
    fi
    echo "$verdict $((SECONDS - start))" > "$STEP_LOGS/$name.status"
    echo "=== $name: $verdict ($((SECONDS - start)) s)"
}

# Steps to report, in order, whichever lane runs them
expect() {
    step_names+=("$@")
}

# A step without a status file crashed its lane, and counts as failed.
summary() {
    local passed=0
    local failed=0
    local failures=()
    local name verdict seconds
    for name in "${step_names[@]}"; do
        echo
        echo "=== $name, last lines of $STEP_LOGS/$name.log"
        tail -n 15 "$STEP_LOGS/$name.log" 2>/dev/null || echo "(no log)"
        if [ -f "$STEP_LOGS/$name.status" ]; then
            read -r verdict seconds < "$STEP_LOGS/$name.status"
        else
            verdict=FAIL
            seconds=0
        fi
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
    echo
    for name in "${step_names[@]}"; do
        if [ -f "$STEP_LOGS/$name.status" ]; then
            read -r verdict seconds < "$STEP_LOGS/$name.status"
            printf '%-20s %-5s %6s s\n' "$name" "$verdict" "$seconds"
        else
            printf '%-20s %-5s %6s\n' "$name" FAIL "no status"
        fi
    done
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
