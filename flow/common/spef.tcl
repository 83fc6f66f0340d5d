source [file join [file dirname [info script]] .. $::env(SPEF_LEVEL) settings.tcl]

# EXTRACTION
# The same rules as the finish stage's own timing, written for flat timing across the hierarchy, and of
# the routed layout for the ECO stage.
set stage final
if {[info exists ::env(SPEF_STAGE)]} {
    set stage $::env(SPEF_STAGE)
}
read_db $build_dir/$stage.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
