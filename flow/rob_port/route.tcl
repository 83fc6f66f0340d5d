source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] .. common router_violations.tcl]

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# GLOBAL ROUTE
global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# The port budgets count from the registers' mean clock arrival, which moves with the wires, so the SDC
# is read again on every new set of parasitics.
read_sdc $sdc_file
estimate_parasitics -global_routing
report_stage groute

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "lane cells joined after repair: [join_lane_groups $block]"
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage grepair
write_db $build_dir/groute.odb

# Detailed routing starts only if global routing came close to timing, since it takes far longer.
set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
if {$worst < -$route_setup_gate} {
    error "setup misses by [format %.1f [expr {-$worst}]] ps on global routes, detailed routing not started"
}

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Repair reroutes what it changes.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
routed_timing_repair $platform/rcx_patterns.rules $setup_margin $hold_margin
report_stage route
puts "router violations: [router_violations $reports_dir/route_repaired_drc.rpt]"

# ANTENNAS
# The kit's LEFs carry no antenna rules and no diode cell, so there is nothing to repair. The check runs
# to show that.
check_antennas -report_file $reports_dir/antenna.rpt

# SAVE
write_db $build_dir/route.odb
write_def $build_dir/route.def
