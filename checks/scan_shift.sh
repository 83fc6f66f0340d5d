set -u
netlist=$1
out=$2
port_netlist=${3:-}
mkdir -p "$out/cells"

fail() {
    echo "CHECK scan_shift FAIL cannot run: $1"
    exit 2
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$port_netlist" ] || [ -f "$port_netlist" ] || fail "no partition netlist $port_netlist"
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
if [ -z "$port_netlist" ]; then
    cycles=$((flops + 64))
    sources=("$netlist" tests/scan_shift/rob_scan_tb.sv)
    echo "netlist $netlist: $chains chains, $flops scan flops, $cycles shift cycles"
else
    # A top chain runs through one partition at most, so the top's scan flops and one partition's bound
    # the length of each.
    port_flops=$(grep -cE '^\s*SDF[A-Za-z0-9]*_ASAP7_75t_' "$port_netlist")
    ports=$(grep -cE '^\s*rob_port ' "$netlist")
    [ "$ports" -gt 0 ] || fail "no rob_port instance in $netlist"
    cycles=$((flops + port_flops + 64))
    total=$((flops + ports * port_flops))
    sources=(sim/fakeram7_256x256.sv "$port_netlist" "$netlist" tests/scan_shift/rob_top_scan_tb.sv)
    echo "netlist $netlist with $ports instances of $port_netlist: $chains chains, $total scan flops" \
        "($flops at the top, $port_flops in each partition), flush bound $cycles cycles"
fi

{
    echo "+define+SCAN_CHAINS=$chains"
    echo "+define+SCAN_CYCLES=$cycles"
    printf '%s\n' "${models[@]}"
    printf '%s\n' "${sources[@]}"
} > "$out/files.f"

# SHIFT
started=$(date +%s)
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

# FLOPS ON CHAINS
# Each scan flop adds one cycle to its chain, so the top's chain lengths add up to the scan flops of
# both levels. A flop left off every chain, or one that a bit races through within a cycle in the
# zero-delay run, shows here although each chain still follows its pattern.
if [ -n "$port_netlist" ]; then
    held=$(grep -E '^chain[0-9]+ +PASS ' "$out/run.log" | awk '{sum += $3} END {print sum + 0}')
    if [ "$held" -ne "$total" ]; then
        echo "flops FAIL  the chains are $held cycles long in all, against $total scan flops"
        echo "CHECK scan_shift FAIL the chains hold $held of $total scan flops"
        exit 1
    fi
    seconds=$(($(date +%s) - started))
    echo "flops PASS  the chains are $held cycles long in all, one for each scan flop, simulated in $seconds s"
fi
echo "CHECK scan_shift PASS"
