source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

# READ
# The frozen routed layout, which this session changes into the ECO's.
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
read_db $::env(ECO_FROZEN)/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# NEW NETLIST
# The ECO's synthesis with the layout's scan flops and chains, so that only the changed logic differs.
set snapshot [layout_snapshot $block]
global_route -start_incremental
set changed [take_netlist $build_dir/target.v rob_port]
puts "nets with other pins: $changed"
if {$changed} {
    # Constraints on cells that were made anew went with the old cells.
    read_sdc $sdc_file
    puts "lane cells joined: [join_lane_groups $block]"
    legalize_changed_cells $block $snapshot
    check_placement -verbose
    set changes [layout_changes $block $snapshot]
    foreach name [dict get $changes nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
if {$changed} {
    detailed_route -output_drc $reports_dir/eco_netlist_drc.rpt -verbose 1
} else {
    set changes [layout_changes $block $snapshot]
}

# SAVE
write_db $build_dir/route.odb
write_def $build_dir/route.def
set report [open $reports_dir/eco_netlist.rpt w]
puts $report "nets with other pins: $changed"
write_change_list $report $changes
close $report
