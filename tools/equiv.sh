#!/bin/bash
set -euf -o pipefail

top=$EQUIV_TOP
netlist=$EQUIV_NETLIST

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the job runs in the
# resolved build folder with every input one folder below it.
mkdir -p "$EQUIV_OUT"
work=$(realpath "$EQUIV_OUT")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# REFERENCE
lib_flags=()
for lib in $EQUIV_LIBS; do
    lib_flags+=(--lib "$lib")
done
box_flags=()
for box in ${EQUIV_BLACKBOX:-}; do
    box_flags+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" -I rtl $EQUIV_RTL > "$work/out/ref.log" 2>&1 \
    || { tail -20 "$work/out/ref.log"; echo "EQUIV $top: the reference could not be written"; exit 5; }

# NETLIST WITHOUT SCAN OUTPUTS
# The chains are stitched in layout and scan_out is tied low in the RTL, so the port is taken off both
# sides and its drivers stay behind as a wire.
awk '
BEGIN { in_header = 1 }
in_header {
    header = header $0 "\n"
    if (index($0, ");")) {
        gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", header)
        gsub(/scan_out[ \t]*,[ \t]*\n?[ \t]*/, "", header)
        printf "%s", header
        in_header = 0
    }
    next
}
/^[ \t]*wire[ \t]+(\[[0-9]+:[0-9]+\][ \t]*)?scan_out[ \t]*;/ { next }
/^[ \t]*output[ \t]+(\[[0-9]+:[0-9]+\][ \t]*)?scan_out[ \t]*;/ { sub(/output/, "wire"); print; next }
{ print }
' "$netlist" > "$work/in/net.v"
if grep -qE '^[ \t]*output[ \t].*\bscan_out\b' "$work/in/net.v"; then
    echo "EQUIV $top: scan_out is still an output of $netlist after the edit"
    exit 5
fi

# SYNTHESIS HINTS
hints=""
if [ -d "${EQUIV_HINTS:-}" ]; then
    cp -r "$EQUIV_HINTS" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# PHYSICAL-ONLY CELLS
ignored=$( (grep -oE '^[ \t]*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/in/net.v" || true) | tr -d ' \t' \
    | sort -u | paste -sd, - | sed 's/,/, /g')

# JOB
# Registers are matched freely (mode replace) and not one to one, because the lockup latches of the scan
# chains have no partner in the RTL.
quoted_libs=$(printf "'%s', " $EQUIV_LIBS)
quoted_clocks=$(printf "'%s', " $EQUIV_CLOCKS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${quoted_clocks%, }]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
${ignored:+ignored_cells: [$ignored]}
$hints
threads: $THREADS
budget_wall_s: $EQUIV_WALL
report_json: out/report.json
log_file: out/eqcheck.log
EOF

# RUN
echo "EQUIV $top: $netlist against the RTL in $work"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > out/run.log 2>&1) || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E 'Verdict:|Found difference for|diagnosis: suspect' "$work/out/run.log" | head -8 || true

case $status in
    0) echo "EQUIV $top PASS in ${elapsed} s" ;;
    1) echo "EQUIV $top FAIL: not equivalent, see $work/out/eqcheck.log" ;;
    2) echo "EQUIV $top FAIL: no answer within ${EQUIV_WALL} s (exit 2)" ;;
    *) tail -20 "$work/out/run.log"
       echo "EQUIV $top FAIL: the checker refused the job or could not run (exit $status)" ;;
esac
exit $status
