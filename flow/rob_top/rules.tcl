source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]

# READ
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
set_routing_layers -signal $routing_layers -clock M5-M7
set block [ord::get_db_block]

# REROUTE
# The nets that the open checker's markers name are routed again from new guides. The router reads some
# rules less strictly than the open checker and sign-off (run 019): a second route of a net mostly
# leaves it clean, and the few that are not go to the next round.
set in [open $::env(RULES_NETS)]
set names [split [string trim [read $in]] \n]
close $in
global_route -start_incremental
set cleared 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the routed top"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "nets routed again: $cleared"
global_route -end_incremental
detailed_route -verbose 1
puts "router violations: [router_violations $reports_dir/rules_router.rpt]"

# SAVE
write_db $build_dir/rules.odb
write_def $build_dir/rules.def
