source [file join [file dirname [info script]] settings.tcl]

# READ
# One corner a session, so that the fast view does not take the slow clock to output.
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# CONSTRAINTS
# The port drivers are left out, so that the model's arcs take the slew that the top really drives.
set views_dir $build_dir/views
file mkdir $views_dir
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set copy [open $views_dir/rob_port_views.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Read on the extracted wires, so that the port budgets count from the tree's real mean arrival.
set ::clock_tree_built 1
read_sdc $views_dir/rob_port_views.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# VIEWS
write_timing_model -library_name rob_port_$corner $views_dir/rob_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/rob_port.lef
}
