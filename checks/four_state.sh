set -u
out=$1
shift
mkdir -p "$out"

fail() {
    echo "CHECK four_state FAIL cannot run: $1"
    exit 2
}

[ -n "${CHECK_SIMULATE:-}" ] || fail "no simulator command (the tool layer defines no simulate function)"

# SOURCES
# The design is the RTL with our cell and SRAM models, or the files given after the run folder.
if [ $# -gt 0 ]; then
    design=("$@")
else
    design=(sim/cells/*.sv sim/fakeram7_256x256.sv rtl/rob_pkg.sv rtl/rob_crc_pkg.sv)
    for file in rtl/*.sv; do
        case $file in
            rtl/rob_pkg.sv|rtl/rob_crc_pkg.sv) ;;
            *) design+=("$file") ;;
        esac
    done
fi
for file in "${design[@]}"; do
    [ -f "$file" ] || fail "no source $file"
done
printf '%s\n' "${design[@]}" tests/four_state/rob_x_tb.sv > "$out/files.f"

# RUN
$CHECK_SIMULATE > "$out/run.log" 2>&1
status=$?
pattern='^[a-z0-9_]+ +(PASS|FAIL) '
grep -E "$pattern" "$out/run.log"
if ! grep -q '^BENCH DONE' "$out/run.log"; then
    echo "CHECK four_state FAIL cannot run: the bench did not finish (simulator exit $status, log $out/run.log)"
    exit 2
fi
grep '^BENCH DONE' "$out/run.log"
failed=$(grep -E "$pattern" "$out/run.log" | grep -E '^[a-z0-9_]+ +FAIL ' | awk '{print $1}' | tr '\n' ' ')
if [ -n "$failed" ] || [ $status -ne 0 ]; then
    echo "CHECK four_state FAIL ${failed:-simulator exit $status}"
    exit 1
fi
echo "CHECK four_state PASS"
