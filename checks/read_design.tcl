# INPUTS
set level $::env(CHECK_LEVEL)
foreach {name value} {THREADS 4 PORT_BUILD build/rob_port TOP_BUILD build/rob_top PORT_VIEWS build/rob_port/views
    CHECK_CLOCKS propagated CHECK_CORNER slow CHECK_SPEF {} CHECK_DEF {} CHECK_NETLIST {} CHECK_SDC {} CHECK_TOP {}} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/$level/settings.tcl

# LIBRARIES
# One corner a session. A flat top links each partition to its netlist, so the partition's timing view is
# left out there.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {![dict exists $libs $corner]} {
    error "no corner $corner in flow/$level/settings.tcl"
}
foreach lib [dict get $libs $corner] {
    if {$::env(CHECK_DEF) eq "" && [info exists port_views] && [string match $port_views/* $lib]} {
        continue
    }
    read_liberty $lib
}

# DESIGN
if {$::env(CHECK_DEF) ne ""} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    if {$level eq "rob_top"} {
        read_lef $sram_lef
        read_lef $port_lef
    }
    if {![file exists $::env(CHECK_DEF)]} {
        error "no DEF $::env(CHECK_DEF)"
    }
    read_def $::env(CHECK_DEF)
    set source_name $::env(CHECK_DEF)
} else {
    # A flat top reads the partition's netlist beside its own, and each partition gets its own SPEF.
    if {![llength $::env(CHECK_NETLIST)]} {
        error "neither CHECK_DEF nor CHECK_NETLIST given"
    }
    foreach netlist $::env(CHECK_NETLIST) {
        if {![file exists $netlist]} {
            error "no netlist $netlist"
        }
        read_verilog $netlist
    }
    link_design [expr {$::env(CHECK_TOP) ne "" ? $::env(CHECK_TOP) : $level}]
    set source_name $::env(CHECK_NETLIST)
}
set sdc [expr {$::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $sdc_file}]
read_sdc $sdc

# PARASITICS
# Entries of CHECK_SPEF are a file, or INSTANCE=FILE for a partition inside a flat top.
set parasitics none
if {$::env(CHECK_SPEF) ne ""} {
    foreach entry $::env(CHECK_SPEF) {
        set path {}
        regexp {^([^=]+)=(.+)$} $entry -> path entry
        if {![file exists $entry]} {
            error "no SPEF $entry"
        }
        # A SPEF written before the DEF belongs to an earlier layout.
        if {$::env(CHECK_DEF) ne "" && [file mtime $entry] < [file mtime $::env(CHECK_DEF)]} {
            error "SPEF $entry is older than $::env(CHECK_DEF)"
        }
        if {$path ne ""} {
            read_spef -path $path $entry
        } else {
            read_spef $entry
        }
    }
    set parasitics extracted
} elseif {$::env(CHECK_DEF) ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics estimated
}

# CLOCKS
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
