source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# SETTINGS
# Fillers of all three thresholds, since the placer fills each gap with the threshold of its neighbours.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set top_chains {16 17 18 19 20 21 22 23}

# READ
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/trim.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimates_from_rules $extraction_rules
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
# Setup repair also takes the kit's CKINVDC cells as data inverters, and in run 030 one stood in chain 17,
# where the shared trace stops. The trace here follows them as well.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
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
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
# Each of the top's chains is followed from its scan_in pin through buffers and scan inputs to its
# lockup latch and scan_out pin. Every scan flop of the top must be met exactly once.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set report [open $reports_dir/scan_trace.rpt w]
set traced {}
set broken 0
foreach chain $top_chains {
    if {[catch {chain_flops $block $chain} result]} {
        puts $report "scan_in\[$chain\] $result"
        incr broken
        continue
    }
    lassign $result flops latch
    set output [lindex [scan_successors [[$latch findITerm Q] getNet]] 0]
    if {$output ne [list port "scan_out\[$chain\]"]} {
        puts $report "scan_in\[$chain\] lockup latch [$latch getName] does not reach scan_out\[$chain\]"
        incr broken
    }
    lappend traced {*}[lmap flop $flops {$flop getName}]
    puts $report [format "scan_in\[%d\] %5d flops to scan_out\[%d\]" $chain [llength $flops] $chain]
}
set unique [llength [lsort -unique $traced]]
puts $report "traced [llength $traced] flops, $unique of them distinct, of $scan_flops scan flops"
close $report
if {$broken || [llength $traced] != $scan_flops || $unique != $scan_flops} {
    error "scan chains: $broken broken, [llength $traced] of $scan_flops scan flops traced"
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
report_arrivals $reports_dir/final_timing.rpt {core_clk fab_clk}
report_clock_skew -include_internal_latency -digits 1 >> $reports_dir/final_timing.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports_dir/final_timing.rpt
report_design_area
