# ROUTER VIOLATIONS
# Every stage that routes ends with this count, and the flow's stage check reads the markers of the last one.
# The router's check prints its count but returns none, so the markers of its report are counted.
proc router_violations {file} {
    detailed_route -check_only -output_drc $file
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}
