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

# Delay from the launching register's clock pin to the pin, and the pin's arrival from the clock root,
# as {start delay arrival}, or the reason there is none.
proc crossing_timing {pin} {
    set ends [find_timing_paths -to $pin -path_delay max]
    if {![llength $ends]} {
        return "has no timed path"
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
        return "from [get_full_name $start] has no clocked arrival"
    }
    return [list [get_full_name [get_cells -of_objects $start]] [expr {$arrival - $launch}] $arrival]
}

if {[catch {
    # CROSSINGS
    # The first stages of every write pointer synchronizer, grouped by lane (and partition, at a flat top),
    # and of the two reset levels that cross each buffer: lane_held into core_clk and the buffer's core
    # reset into the lane clock. Any other multi-bit synchronizer in a buffer is reported, since it would
    # be a pointer bus that this check does not time.
    set buses {}
    foreach pin [get_pins -hierarchical */u_buffer/u_write_ptr_sync/stage1*/D] {
        if {[regexp {^(.*)/u_buffer/u_write_ptr_sync/stage1\[(\d+)\]} [get_full_name $pin] -> lane bit]} {
            dict set buses $lane $bit $pin
        }
    }
    if {![dict size $buses]} {
        fail_to_run "no write pointer synchronizer in $source_name"
    }
    set levels {}
    foreach name {lane_held core_rst} {
        foreach pin [get_pins -hierarchical */u_buffer/u_${name}_sync/stage1*/D] {
            if {[regexp {^(.*)/u_buffer/} [get_full_name $pin] -> lane]} {
                dict set levels $lane $name $pin
            }
        }
    }
    set others {}
    foreach pin [get_pins -hierarchical */u_buffer/*/stage1*/D] {
        set name [get_full_name $pin]
        if {[regexp {/stage1\[\d+\]} $name] && ![string match */u_write_ptr_sync/* $name]} {
            lappend others $name
        }
    }

    # ARRIVALS
    # Delay is counted from the launching flop's clock pin to the first stage's D. Spread compares the
    # arrivals at D of all bits of a bus, from the same launching edge at the clock root, so that clock tree
    # skew between the launching flops counts in it.
    set failures {}
    set rows {}
    set bit_rows {}
    foreach lane [lsort -dictionary [dict keys $buses]] {
        set worst_delay {}
        set arrivals {}
        set problems {}
        set bits [lsort -integer [dict keys [dict get $buses $lane]]]
        foreach bit $bits {
            set timing [crossing_timing [dict get $buses $lane $bit]]
            if {[llength $timing] != 3} {
                lappend problems "bit $bit $timing"
                continue
            }
            lassign $timing start delay arrival
            if {$worst_delay eq "" || $delay > $worst_delay} {
                set worst_delay $delay
            }
            lappend arrivals $arrival
            lappend bit_rows [format "%-24s %-10s %8.1f %9.1f %s  %s" $lane "ptr\[$bit\]" $delay $arrival \
                [expr {$delay <= $delay_limit ? "PASS" : "FAIL"}] $start]
        }
        set level_delays {}
        foreach name {lane_held core_rst} {
            if {![dict exists $levels $lane $name]} {
                lappend problems "no reset level $name"
                lappend level_delays -
                continue
            }
            set timing [crossing_timing [dict get $levels $lane $name]]
            if {[llength $timing] != 3} {
                lappend problems "$name $timing"
                lappend level_delays -
                continue
            }
            lassign $timing start delay arrival
            lappend level_delays [format %.1f $delay]
            if {$delay > $delay_limit} {
                lappend problems [format "%s %.1f ps over the limit" $name $delay]
            }
            lappend bit_rows [format "%-24s %-10s %8.1f %9.1f %s  %s" $lane $name $delay $arrival \
                [expr {$delay <= $delay_limit ? "PASS" : "FAIL"}] $start]
        }
        if {[llength $bits] < 2 || [llength $arrivals] != [llength $bits]} {
            lappend failures $lane
            puts [format "%-24s FAIL  %d bits, %s" $lane [llength $bits] [join $problems {, }]]
            lappend rows [format "%-24s %4d %12s %10s %12s %12s" $lane [llength $bits] - - {*}$level_delays]
            continue
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set ok [expr {$worst_delay <= $delay_limit && $spread <= $spread_limit && ![llength $problems]}]
        if {!$ok} {
            lappend failures $lane
        }
        puts [format "%-24s %s  %d bits, worst delay %.1f ps (limit %.0f), spread %.1f ps (limit %.0f), reset levels %s%s" \
            $lane [expr {$ok ? "PASS" : "FAIL"}] [llength $bits] $worst_delay $delay_limit $spread $spread_limit \
            [join $level_delays { and }] [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
        lappend rows [format "%-24s %4d %12.1f %10.1f %12s %12s" $lane [llength $bits] $worst_delay $spread \
            {*}$level_delays]
    }
    if {[llength $others]} {
        lappend failures others
        puts "multi-bit FAIL  synchronizers other than the write pointer: [join [lrange $others 0 4] {, }]"
    }

    # REPORT
    set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/$level/reports/gray_bus.rpt"}]
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "Gray write pointer buses and reset levels, $corner corner, $::env(CHECK_CLOCKS) clocks, $parasitics parasitics"
    puts $report "design $source_name, constraints $sdc"
    puts $report [format "limits: delay %.0f ps for each bit and level, spread %.0f ps across a bus" $delay_limit \
        $spread_limit]
    puts $report "other multi-bit synchronizers in the buffers: [expr {[llength $others] ? [join $others {, }] : {none}}]"
    puts $report ""
    puts $report [format "%-24s %4s %12s %10s %12s %12s" lane bits "delay (ps)" "spread (ps)" "lane_held" "core_rst"]
    puts $report [join $rows \n]
    puts $report ""
    puts $report [format "%-24s %-10s %8s %9s %s  %s" lane signal "delay" "arrival" "    " "launched by"]
    puts $report [join $bit_rows \n]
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
