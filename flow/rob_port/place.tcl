source [file join [file dirname [info script]] settings.tcl]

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
read_db $build_dir/pdn.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] groups.tcl]
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# DESIGN RULES
# Slew, capacitance and fanout first. This also builds the buffer tree of scan_en, which reaches every
# scan flop.
repair_design
puts "lane cells joined after repair_design: [join_lane_groups $block]"
detailed_placement

# SETUP
# Hold waits for the clock tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup
puts "lane cells joined after repair_timing: [join_lane_groups $block]"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_file $reports_dir/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_file
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report_file
report_design_area >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# SAVE
write_db $build_dir/place.odb
write_def $build_dir/place.def
