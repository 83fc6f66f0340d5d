source [file join [file dirname [info script]] .. $::env(HANDOFF_LEVEL) settings.tcl]
set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# EXTRACTION MODELS
# One SPEF for each model of the extraction rules. The flow's own SPEF hands its result to the timer with
# the couplings grounded, and this one keeps them for the chip's own noise analysis.
set rules $platform/rcx_patterns.rules
set source [open $rules]
set models [regexp -all -inline -line {^DensityModel\s+(\d+)} [read $source]]
close $source
set models [lmap {line index} $models {set index}]
if {![llength $models]} {
    error "no DensityModel in $rules"
}

read_db $build_dir/final.odb
foreach model $models {
    define_process_corner -ext_model_index $model rc$model
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/${level}_rc$model.spef
}
