source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common near_miss.tcl]

# SETTINGS
# Sign-off read up to 3.5 ps less setup than the flow on extracted wires (runs 032 and 033; 2.9 ps on
# ing_tdata[421] in run 033). A swap changes no wire, so this stage aims at 8 ps, above the ECO stage's 5. Hold
# keeps the 10 ps margin that the stages before repaired to.
set setup_margin 8
set hold_margin 10

# READ
# The layout after the routing rules, with its wires extracted in a session of their own, as for the ECO stage.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/rules.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimates_from_rules $extraction_rules
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/rules.spef
}
read_sdc $sdc_file
set before [worst_slacks]
dict for {key slack} $before {
    puts [format "trim start %-10s wns %8.1f" $key $slack]
}

# As in the ECO stage: after the shift constraints, the test clock and the case analysis are taken off before
# the functional constraints are read again.
proc read_functional {sdc_file} {
    delete_clock [get_clocks test_clk]
    unset_case_analysis [get_ports {scan_en p*_rx_clk[*]}]
    read_sdc $sdc_file
}
proc shift_hold {sdc_file} {
    read_sdc constraints/rob_top.shift.sdc
    set slack [expr {[sta::worst_slack_cmd min] * 1e12}]
    read_functional $sdc_file
    return $slack
}

# NEAR MISSES
# Shift mode is timed before and after: the swaps are taken back as a whole if they make its hold miss.
set shift_before [shift_hold $sdc_file]
lassign [speed_near_misses $setup_margin $hold_margin] swaps short
set shift_after [shift_hold $sdc_file]
puts [format "trim shift hold wns %8.1f before, %8.1f after" $shift_before $shift_after]
if {$shift_after < min(0.0, $shift_before)} {
    puts "trim: the swaps make shift hold miss, and are taken back"
    undo_swaps $swaps
    set swaps {}
}
puts "trim: [llength $swaps] hold buffers to SLVT, [llength $short] ends left short of the margin"

# SAVE
write_db $build_dir/trim.odb
write_def $build_dir/trim.def

# REPORTS
report_stage trim
set after [worst_slacks]
set report [open $reports_dir/trim.rpt w]
puts $report [format "%-12s %10s %10s" "worst slack" "before" "after"]
dict for {key value} $before {
    puts $report [format "%-12s %10.1f %10.1f" $key $value [dict get $after $key]]
}
puts $report [format "%-12s %10.1f %10.1f" "shift hold" $shift_before $shift_after]
puts $report ""
puts $report "hold buffers to SLVT: [llength $swaps]"
foreach swap $swaps {
    lassign $swap name from to end
    puts $report "  $name $from -> $to for $end"
}
puts $report ""
puts $report "ends left short of the ${setup_margin} ps margin at the slow corner: [llength $short]"
foreach entry $short {
    puts $report [format "  %-60s %8.1f" {*}$entry]
}
close $report
