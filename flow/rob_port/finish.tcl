source [file join [file dirname [info script]] settings.tcl]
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
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set report [open $reports_dir/final_checks.rpt w]
puts $report "router violations: [router_violations $reports_dir/final_drc.rpt]"
puts $report "wiring faults: [wiring_faults]"
puts $report "antenna violations: [check_antennas]"
close $report

# SCAN CHAIN TRACE
# Each chain is followed from its scan_in pin through buffers and scan inputs to its lockup latch and
# scan_out pin, since sign-off does not trace chains. Repair may have put buffers or inverter pairs on
# the scan nets. Every scan flop must be met exactly once.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getBTerms] {
            if {[string match scan_out* [$pin getName]]} {
                lappend found [list port [$pin getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D"} {
                lappend found [list cell $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set report [open $reports_dir/scan_trace.rpt w]
set traced 0
set broken 0
for {set chain 0} {$chain < 12} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end "none"
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set end "[llength $next] successors after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[string match DLL* [[$object getMaster] getName]]} {
            set net [[$object findITerm Q] getNet]
            continue
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        incr broken
    }
    incr traced $length
    puts $report [format "scan_in\[%d\] %5d flops to %s" $chain $length $end]
}
puts $report "traced $traced of $scan_flops scan flops"
close $report
if {$broken || $traced != $scan_flops} {
    error "scan chains: $broken broken, $traced of $scan_flops scan flops traced"
}

# SAVE
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
report_design_area
