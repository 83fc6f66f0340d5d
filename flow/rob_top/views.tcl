source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common corner_libs.tcl]

# READ
# One corner a session, so that the fast view does not take the slow clock to output.
set corner $::env(VIEW_CORNER)
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The port drivers are left out, since the model would count the clock port's driver into every arc.
set views_dir $build_dir/views
file mkdir $views_dir
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set copy [open $views_dir/rob_top_views.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $views_dir/rob_top_views.sdc

# VIEWS
write_timing_model -library_name rob_top_$corner $views_dir/rob_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/rob_top.lef
}
