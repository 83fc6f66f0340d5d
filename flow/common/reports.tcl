# STAGE REPORTS
# Paths, trees and design rules go to STAGE_timing.rpt, and the worst and total slack of each corner to
# STAGE_summary.rpt and the log, in ps.
proc report_stage {stage} {
    global reports_dir
    set file $reports_dir/${stage}_timing.rpt
    report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
    report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $file
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -format slack_only -digits 1 >> $file
        report_checks -corner $corner -path_delay min -format slack_only -digits 1 >> $file
    }
    report_clock_skew -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file

    set summary [open $reports_dir/${stage}_summary.rpt w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
            set line [format "%-6s %-5s %-5s wns %8.1f  tns %10.1f" $stage $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
            puts $summary $line
            puts $line
        }
    }
    close $summary
}

# CLOCK ARRIVALS
# Latest clock arrival at each kind of sink of a clock over the loaded corners, in ps: the level's own
# registers, and the clock pins of each macro master.
proc report_arrivals {file clocks} {
    set out [open $file a]
    foreach clock $clocks {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set kind [expr {[string match *ASAP7* $master] ? "registers" : $master}]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && abs($arrival) < 1e20} {
                dict lappend arrivals $kind $arrival
            }
        }
        dict for {kind values} $arrivals {
            set sorted [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [format "%-8s %-18s %6d sinks  min %7.1f  mean %7.1f  max %7.1f ps" $clock $kind \
                [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
        }
    }
    close $out
}

source [file join [file dirname [info script]] router_violations.tcl]
