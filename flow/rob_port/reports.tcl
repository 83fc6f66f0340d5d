# STAGE REPORTS
# Paths, tree and design rules go to STAGE_timing.rpt, and the worst and total slack of each corner to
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
