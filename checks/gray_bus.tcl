# LIMITS
set delay_limit 600.0
set spread_limit 120.0

proc fail_to_run {message} {
    puts "CHECK gray_bus FAIL cannot run: $message"
    exit 2
}

# Latest arrival at a pin over both edges, from the clock source.
proc latest_arrival {pin} {
    set best {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && abs($value) < 1e20 && ($best eq "" || $value > $best)} {
            set best $value
        }
    }
    return $best
}

if {[catch {source checks/read_design.tcl} message]} {
    fail_to_run [lindex [split $message \n] 0]
}

if {[catch {
    # BUSES
    # The first stages of every write pointer synchronizer, grouped by lane (and partition, at a flat top).
    set buses {}
    foreach pin [get_pins -hierarchical */u_buffer/u_write_ptr_sync/stage1*/D] {
        if {[regexp {^(.*)/u_buffer/u_write_ptr_sync/stage1\[(\d+)\]} [get_full_name $pin] -> lane bit]} {
            dict set buses $lane $bit $pin
        }
    }
    if {![dict size $buses]} {
        fail_to_run "no write pointer synchronizer in $source_name"
    }

    # ARRIVALS
    # Delay is counted from the launching flop's clock pin to the first stage's D. Spread compares the
    # arrivals at D of all bits of a bus, from the same launching edge at the clock root, so that clock tree
    # skew between the launching flops counts in it.
    set failures {}
    set rows {}
    foreach lane [lsort -dictionary [dict keys $buses]] {
        set worst_delay {}
        set arrivals {}
        set problems {}
        set bits [lsort -integer [dict keys [dict get $buses $lane]]]
        foreach bit $bits {
            set pin [dict get $buses $lane $bit]
            set ends [find_timing_paths -to $pin -path_delay max]
            if {![llength $ends]} {
                lappend problems "bit $bit has no timed path"
                continue
            }
            set start [get_property [lindex $ends 0] startpoint]
            set clock_pin {}
            foreach candidate [get_pins -of_objects [get_cells -of_objects $start]] {
                if {[get_property $candidate is_register_clock]} {
                    set clock_pin $candidate
                }
            }
            set arrival [latest_arrival $pin]
            set launch [expr {$clock_pin eq "" ? "" : [get_property $clock_pin arrival_max_rise]}]
            if {$arrival eq "" || $launch eq "" || abs($launch) > 1e20} {
                lappend problems "bit $bit from [get_full_name $start] has no clocked arrival"
                continue
            }
            set delay [expr {$arrival - $launch}]
            if {$worst_delay eq "" || $delay > $worst_delay} {
                set worst_delay $delay
            }
            lappend arrivals $arrival
        }
        if {[llength $bits] < 2 || [llength $problems]} {
            lappend failures $lane
            puts [format "%-24s FAIL  %d bits, %s" $lane [llength $bits] [join $problems {, }]]
            lappend rows [format "%-24s %4d %12s %10s" $lane [llength $bits] - -]
            continue
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set ok [expr {$worst_delay <= $delay_limit && $spread <= $spread_limit}]
        if {!$ok} {
            lappend failures $lane
        }
        puts [format "%-24s %s  %d bits, worst delay %.1f ps (limit %.0f), spread %.1f ps (limit %.0f)" $lane \
            [expr {$ok ? "PASS" : "FAIL"}] [llength $bits] $worst_delay $delay_limit $spread $spread_limit]
        lappend rows [format "%-24s %4d %12.1f %10.1f" $lane [llength $bits] $worst_delay $spread]
    }

    # REPORT
    set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/$level/reports/gray_bus.rpt"}]
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "Gray write pointer buses, slow corner, $::env(CHECK_CLOCKS) clocks, $parasitics parasitics"
    puts $report "design $source_name, constraints $sdc"
    puts $report [format "limits: delay %.0f ps, spread %.0f ps" $delay_limit $spread_limit]
    puts $report ""
    puts $report [format "%-24s %4s %12s %10s" lane bits "delay (ps)" "spread (ps)"]
    puts $report [join $rows \n]
    close $report
    puts "report: $report_file"

    if {[llength $failures]} {
        puts "CHECK gray_bus FAIL [llength $failures] of [dict size $buses] buses: [join [lrange $failures 0 7] {, }]"
        exit 1
    }
    puts "CHECK gray_bus PASS"
    exit 0
} message]} {
    fail_to_run [lindex [split $message \n] 0]
}
