#!/usr/bin/env bash
# handoff_report.sh --start REPORT TITLE INPUT...
# handoff_report.sh REPORT CHECK LABEL COMMAND...
set -u

if [ "$1" = "--start" ]; then
    report=$2 title=$3
    shift 3
    mkdir -p "$(dirname "$report")"
    {
        echo "$title"
        echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . || echo ' with local changes')"
        for input in "$@"; do
            if [ ! -f "$input" ]; then
                echo "no input $input"
                exit 1
            fi
            echo "input $input, md5 $(md5sum "$input" | cut -c1-12), written $(date -u -r "$input" '+%Y-%m-%d %H:%M UTC')"
        done
        echo
    } > "$report" || { rm -f "$report"; echo "cannot start $report"; exit 1; }
    exit 0
fi

# A check that fails is recorded as a result. One that ends without its verdict, or says it cannot run,
# stops the report.
report=$1 check=$2 label=$3
shift 3
log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
{
    echo "== $label"
    grep -vE '^(read |generated-by|\[INFO ORD-0030\]|make\[[0-9]+\]: (Entering|Leaving))' "$log"
    echo
} >> "$report"
if grep -q "^CHECK $check FAIL cannot run" "$log" || ! grep -qE "^CHECK $check (PASS|FAIL)" "$log"; then
    echo "$label: the check ended without a verdict (exit $status); see $report"
    rm -f "$log"
    exit 1
fi
grep -E "^CHECK $check (PASS|FAIL)" "$log" | while IFS= read -r line; do echo "$label: $line"; done
rm -f "$log"
