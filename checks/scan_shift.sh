set -u
netlist=$1
out=$2
mkdir -p "$out/cells"

fail() {
    echo "CHECK scan_shift FAIL cannot run: $1"
    exit 2
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${CHECK_SIMULATE:-}" ] || fail "no simulator command (the tool layer defines no simulate function)"

# CELL MODELS
# The kit ships behavioural models for RVT only. The LVT and SLVT cells behave the same, so run-time
# copies with the other suffixes stand in for them.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    [ -f "$file" ] || fail "no cell models in $kit"
    for flavour in R L SL; do
        copy=$out/cells/${flavour}_$(basename "$file")
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
        models+=("$copy")
    done
done

# CHAIN COUNT AND LENGTH BOUND
width=$(grep -oE 'input +\[[0-9]+:0\] +scan_in' "$netlist" | grep -oE '[0-9]+' | head -1)
[ -n "$width" ] || fail "no scan_in bus in $netlist"
chains=$((width + 1))
flops=$(grep -cE '^\s*SDF[A-Za-z0-9]*_ASAP7_75t_' "$netlist")
cycles=$((flops + 64))

{
    echo "+define+SCAN_CHAINS=$chains"
    echo "+define+SCAN_CYCLES=$cycles"
    printf '%s\n' "${models[@]}"
    echo "$netlist"
    echo tests/scan_shift/rob_scan_tb.sv
} > "$out/files.f"

# SHIFT
echo "netlist $netlist: $chains chains, $flops scan flops, $cycles shift cycles"
$CHECK_SIMULATE > "$out/run.log" 2>&1
status=$?
grep -E '^chain[0-9]+ +(PASS|FAIL) ' "$out/run.log"
if ! grep -q '^BENCH DONE' "$out/run.log"; then
    echo "CHECK scan_shift FAIL cannot run: the bench did not finish (simulator exit $status, log $out/run.log)"
    exit 2
fi
broken=$(grep -cE '^chain[0-9]+ +FAIL ' "$out/run.log")
passed=$(grep -cE '^chain[0-9]+ +PASS ' "$out/run.log")
if [ "$broken" -ne 0 ] || [ "$passed" -ne "$chains" ] || [ $status -ne 0 ]; then
    echo "CHECK scan_shift FAIL $broken of $chains chains broken (simulator exit $status)"
    exit 1
fi
echo "CHECK scan_shift PASS"
