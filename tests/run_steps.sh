#!/usr/bin/env bash
# Runs each named make target of the test list, keeps going after a failure, and prints a summary.
# A failing target whose name is a key in signoff/pending counts as open, not failed; a passing target
# that is still listed there fails, since its row must then be removed.
set -u
cd "$(dirname "$0")/.."
pending=signoff/pending
log_dir=build/test
mkdir -p "$log_dir"

passed=0
failed=0
open=0
for step in "$@"; do
    started=$(date +%s)
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    seconds=$(( $(date +%s) - started ))
    listed=no
    if [ -f "$pending" ] && grep -q "^$step[[:space:]]" "$pending"; then
        listed=yes
    fi
    if [ "$result" = pass ] && [ "$listed" = yes ]; then
        echo "FAIL  $step (${seconds} s): passes but is still listed in $pending"
        failed=$((failed + 1))
    elif [ "$result" = pass ]; then
        echo "PASS  $step (${seconds} s)"
        passed=$((passed + 1))
    elif [ "$listed" = yes ]; then
        echo "OPEN  $step (${seconds} s): $(grep "^$step[[:space:]]" "$pending" | head -1 | sed "s/^$step[[:space:]]*//")"
        open=$((open + 1))
        tail -5 "$log_dir/$step.log" | sed 's/^/        /'
    else
        echo "FAIL  $step (${seconds} s), see $log_dir/$step.log"
        tail -15 "$log_dir/$step.log" | sed 's/^/        /'
        failed=$((failed + 1))
    fi
done

echo "open: $open listed in $pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
