set -u
mkdir -p "$SELFTEST_DIR"
failed=()

# expect_failure NAME PATTERN COMMAND...
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local log=$SELFTEST_DIR/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -qE "$pattern" "$log" && grep -qE '^CHECK [a-z_]+ FAIL' "$log"; then
        echo "$name PASS  failed as expected: $(grep -E "$pattern" "$log" | head -1 | cut -c1-110)"
    else
        echo "$name FAIL  exit $status, no line matching '$pattern' (log $log)"
        failed+=("$name")
    fi
}

# LAYOUT
expect_failure floorplan_port '^pins_south +FAIL .*rx_data\[0\]' \
    env CHECK_LEVEL=rob_port CHECK_DEF=tests/cases/floorplan_port_pin_north.def $CHECK_PNR checks/floorplan.tcl
expect_failure floorplan_top '^sram_orientation +FAIL .*u_bank3/u_sram_a' \
    env CHECK_LEVEL=rob_top CHECK_DEF=tests/cases/floorplan_top_sram_turned.def $CHECK_PNR checks/floorplan.tcl
expect_failure floorplan_phy '^phy_buffers +FAIL .*p3_tx_valid' \
    env CHECK_LEVEL=rob_top CHECK_DEF=tests/cases/floorplan_top_phy_unbuffered.def $CHECK_PNR checks/floorplan.tcl
expect_failure floorplan_missing '^CHECK floorplan FAIL cannot run' \
    env CHECK_LEVEL=rob_port CHECK_DEF=$SELFTEST_DIR/missing.def $CHECK_PNR checks/floorplan.tcl
expect_failure vt_share '^slvt_share FAIL' $CHECK_PYTHON checks/vt_share.py tests/cases/vt_share_slvt.def

# An 8 nm patch beside an M3 wire breaks the minimum width and area.
expect_failure route_rules '^route check markers: 2$' \
    env CHECK_LEFS= CHECK_DEF=tests/cases/route_rules_min_width.def CHECK_REPORT=$SELFTEST_DIR/route_rules.rpt \
    openroad -no_splash -threads 1 -exit flow/common/route_check.tcl

# TIMING
expect_failure gray_bus '^u_lane0 +FAIL .*spread' \
    env CHECK_LEVEL=rob_port CHECK_NETLIST=tests/cases/gray_bus_skewed.v CHECK_TOP=gray_skewed \
    CHECK_SDC=tests/cases/gray_bus_skewed.sdc CHECK_REPORT=$SELFTEST_DIR/gray_bus.rpt $CHECK_PNR checks/gray_bus.tcl
expect_failure clock_tree '^core_skew +FAIL' \
    env CHECK_LEVEL=rob_port CHECK_NETLIST=tests/cases/clock_tree_unbalanced.v CHECK_TOP=clock_unbalanced \
    CHECK_SDC=tests/cases/clock_tree_unbalanced.sdc $CHECK_PNR checks/clock_tree.tcl

# The lane clock's wire to one flop is long in the SPEF alone, and the same layout extracted without that
# wire leaves a loaded driver with no parasitics.
expect_failure clock_tree_lane_wire '^rx_clk0_skew +FAIL' \
    env CHECK_LEVEL=rob_port CHECK_NETLIST=tests/cases/clock_tree_lane_wire.v CHECK_TOP=clock_lane_wire \
    CHECK_SDC=tests/cases/clock_tree_lane_wire.sdc CHECK_SPEF=tests/cases/clock_tree_lane_wire.spef CHECK_CORNER=slow \
    $CHECK_PNR checks/clock_tree.tcl
expect_failure clock_tree_unextracted '^parasitics +FAIL .*lane_buffer/Y' \
    env CHECK_LEVEL=rob_port CHECK_NETLIST=tests/cases/clock_tree_lane_wire.v CHECK_TOP=clock_lane_wire \
    CHECK_SDC=tests/cases/clock_tree_lane_wire.sdc CHECK_SPEF=tests/cases/clock_tree_lane_unextracted.spef \
    CHECK_CORNER=fast $CHECK_PNR checks/clock_tree.tcl

# Each partition and the top are balanced on their own, but u_port1's clock pin comes 12 buffers late.
expect_failure clock_tree_flat '^flat_core_skew +FAIL' \
    env CHECK_LEVEL=rob_top CHECK_NETLIST=tests/cases/clock_tree_flat_late_port.v CHECK_TOP=clock_flat_top \
    CHECK_SDC=tests/cases/clock_tree_flat_late_port.sdc $CHECK_PNR checks/clock_tree.tcl

# The link into u_port1 misses setup. Both instances' lane crossings would fail as well, were the
# partition's exceptions not carried into them, so exactly one endpoint fails.
expect_failure flat_timing '^func_slow_setup +FAIL .*, 1 failing endpoints' \
    env CHECK_LEVEL=rob_top CHECK_NETLIST=tests/cases/flat_timing_slow_link.v CHECK_TOP=flat_top \
    CHECK_PARTITION=flat_part CHECK_MODES=func CHECK_TOP_SDC=tests/cases/flat_timing_slow_link_top.sdc \
    CHECK_PORT_SDC=tests/cases/flat_timing_slow_link_port.sdc CHECK_REPORT=$SELFTEST_DIR/flat_timing.rpt \
    $CHECK_PNR checks/flat_timing.tcl

# The top's SPEF has no wire for long_wire[5], which long_5 drives.
expect_failure flat_timing_unextracted '^parasitics +FAIL .*long_5/Y' \
    env CHECK_LEVEL=rob_top CHECK_NETLIST=tests/cases/flat_timing_slow_link.v CHECK_TOP=flat_top \
    CHECK_PARTITION=flat_part CHECK_MODES=func CHECK_TOP_SDC=tests/cases/flat_timing_slow_link_top.sdc \
    CHECK_PORT_SDC=tests/cases/flat_timing_slow_link_port.sdc CHECK_SPEF="tests/cases/flat_timing_unextracted_top.spef \
    u_port0=tests/cases/flat_timing_slow_link_port.spef u_port1=tests/cases/flat_timing_slow_link_port.spef" \
    CHECK_REPORT=$SELFTEST_DIR/flat_timing_unextracted.rpt $CHECK_PNR checks/flat_timing.tcl

# HAND-OFF VIEWS
# A setup arc 12 ps away from the level's timing, a pin moved by one track, an obstruction past the outline,
# and exceptions with no reason.
expect_failure handoff_arc '^slow +setup +din\[0\] .* FAIL' \
    $CHECK_PYTHON checks/handoff_views.py compare \
    --corner slow=tests/cases/handoff_block.lib,tests/cases/handoff_block_slow_setup.tsv \
    --sdc tests/cases/handoff_block.sdc --lef tests/cases/handoff_block.lef --def tests/cases/handoff_block.def \
    --report $SELFTEST_DIR/handoff_arc.rpt
expect_failure handoff_pin '^pins_shape +FAIL +1: dout' \
    $CHECK_PYTHON checks/handoff_views.py compare \
    --corner slow=tests/cases/handoff_block.lib,tests/cases/handoff_block_timing.tsv \
    --sdc tests/cases/handoff_block.sdc --lef tests/cases/handoff_block_moved.lef \
    --def tests/cases/handoff_block.def --report $SELFTEST_DIR/handoff_pin.rpt
expect_failure handoff_outline '^outline +FAIL .*0.009 um outside' \
    $CHECK_PYTHON checks/handoff_views.py compare \
    --corner slow=tests/cases/handoff_block.lib,tests/cases/handoff_block_timing.tsv \
    --sdc tests/cases/handoff_block.sdc --lef tests/cases/handoff_block_outside.lef \
    --def tests/cases/handoff_block.def --report $SELFTEST_DIR/handoff_outline.rpt
expect_failure handoff_sdc '^sdc_reasons +FAIL .*2 without a reason' \
    $CHECK_PYTHON checks/handoff_views.py compare \
    --corner slow=tests/cases/handoff_block.lib,tests/cases/handoff_block_timing.tsv \
    --sdc tests/cases/handoff_block.sdc --sdc-view tests/cases/handoff_block_bare.sdc \
    --report $SELFTEST_DIR/handoff_sdc.rpt
expect_failure handoff_missing '^CHECK handoff_views FAIL cannot run' \
    $CHECK_PYTHON checks/handoff_views.py compare \
    --corner slow=$SELFTEST_DIR/missing.lib,tests/cases/handoff_block_timing.tsv \
    --sdc tests/cases/handoff_block.sdc --report $SELFTEST_DIR/handoff_missing.rpt

# FLOW STAGES
expect_failure stage_slack '^FAIL +rob_port final fast hold' \
    $CHECK_PYTHON checks/stage_slack.py rob_port tests/cases/stage_slack
# The first detailed route was clean; a short left after it (here by the repair) is in the finish stage's markers.
expect_failure stage_slack_repair '^FAIL +rob_port router markers at final: 1' \
    $CHECK_PYTHON checks/stage_slack.py rob_port tests/cases/stage_slack_repair_short
expect_failure stage_slack_no_count '^unparsed line: router violations:' \
    $CHECK_PYTHON checks/stage_slack.py rob_port tests/cases/stage_slack_no_count

# The ECO stage leaves a hold miss at the fast corner.
expect_failure eco_repair '^hold_met +FAIL .*-2.4' \
    $CHECK_PYTHON checks/eco_repair.py tests/cases/eco_repair_hold_left.rpt
expect_failure eco_repair_missing '^CHECK eco_repair FAIL cannot run' \
    $CHECK_PYTHON checks/eco_repair.py $SELFTEST_DIR/missing.rpt

# NETLIST
expect_failure latency '^u_bank0 +FAIL .*egress0 6' \
    $CHECK_PYTHON checks/latency.py --banks 1 tests/cases/latency_extra_stage.v
expect_failure scan_links '^scan_in\[1\] +FAIL .*second/D' \
    $CHECK_PYTHON checks/scan_links.py --chains 2 tests/cases/scan_links_data_pin.v
expect_failure scan_links_missing '^CHECK scan_links FAIL cannot run' \
    $CHECK_PYTHON checks/scan_links.py $SELFTEST_DIR/missing.v

# CELL ACCOUNTING
# The routed DEF ends in the middle of its nets, as a stage cut off while it was written leaves it.
expect_failure cell_count_truncated '^CHECK cell_count FAIL cannot run: .*final.def' \
    $CHECK_PYTHON checks/cell_count.py tests/cases/cell_count_truncated \
    --lef "$FLOW_HOME"/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef

# SIMULATION
expect_failure four_state '^ahb_irq +FAIL' \
    env CHECK_SIMULATE="$FOUR_STATE_SIMULATE" bash checks/four_state.sh "$SELFTEST_DIR/four_state" \
    tests/cases/four_state_rob_top_z.sv
expect_failure scan_shift '^chain1 +FAIL' \
    env CHECK_SIMULATE="$SCAN_SHIFT_SIMULATE" bash checks/scan_shift.sh tests/cases/scan_shift_broken.v \
    "$SELFTEST_DIR/scan_shift"

# The lockup latch that ends top chain 20 loses its input, so the chain delivers unknown bits.
mkdir -p "$SELFTEST_DIR/scan_shift_top"
sed -E '/ scan_lockup20 \(/,/;/ s/\.D\([^)]*\)/.D()/' "$SCAN_SHIFT_TOP_NETLIST" \
    > "$SELFTEST_DIR/scan_shift_top/rob_top_cut.v"
expect_failure scan_shift_top '^chain20 +FAIL .*unknown' \
    env CHECK_SIMULATE="$SCAN_SHIFT_TOP_SIMULATE" bash checks/scan_shift.sh \
    "$SELFTEST_DIR/scan_shift_top/rob_top_cut.v" "$SELFTEST_DIR/scan_shift_top" "$SCAN_SHIFT_PORT_NETLIST"

if [ ${#failed[@]} -ne 0 ]; then
    echo "CHECK selftest FAIL ${failed[*]}"
    exit 1
fi
echo "CHECK selftest PASS"
