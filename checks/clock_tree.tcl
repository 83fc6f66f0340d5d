# LIMITS
set level_skew_limit 60.0
set flat_skew_limit 120.0
set insertion_limit 646.0
set lane_skew_limit 60.0
set lane_insertion_limit 380.0

set failures {}
proc item {name ok detail} {
    global failures
    puts [format "%-24s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        lappend failures $name
    }
}

proc fail_to_run {message} {
    puts "CHECK clock_tree FAIL cannot run: $message"
    exit 2
}

if {[catch {source checks/read_design.tcl} message]} {
    fail_to_run [lindex [split $message \n] 0]
}
if {$::env(CHECK_CLOCKS) ne "propagated"} {
    fail_to_run "clock latencies need propagated clocks"
}

# Clock arrival at each register clock pin of a clock, as {name latency} pairs.
proc sink_latencies {clock} {
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set latency [get_property $pin arrival_max_rise]
        if {$latency eq "" || abs($latency) > 1e20} {
            fail_to_run "no clock arrival at [get_full_name $pin]"
        }
        lappend sinks [list [get_full_name $pin] $latency]
    }
    return $sinks
}

proc spread {sinks} {
    set values [lmap sink $sinks {lindex $sink 1}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc extreme_sinks {sinks} {
    set sorted [lsort -real -index 1 $sinks]
    return "earliest [lindex $sorted 0 0], latest [lindex $sorted end 0]"
}

if {[catch {
    # CORE CLOCK
    set core_sinks [sink_latencies core_clk]
    if {![llength $core_sinks]} {
        fail_to_run "no register on core_clk in $source_name"
    }
    set flat [expr {[llength [lsearch -all -glob -index 0 $core_sinks u_port*]] > 0}]
    set own_sinks [lsearch -all -inline -not -glob -index 0 $core_sinks u_port*]

    lassign [spread $own_sinks] early late
    item core_skew [expr {$late - $early <= $level_skew_limit}] \
        [format "%d registers of %s, skew %.1f ps (limit %.0f), %s" [llength $own_sinks] $level \
            [expr {$late - $early}] $level_skew_limit [extreme_sinks $own_sinks]]

    if {$level eq "rob_port"} {
        # The partition's own insertion counts from its pin, and is part of the top's budget.
        puts [format "%-24s INFO  %.1f to %.1f ps from the partition's core_clk pin" core_insertion $early $late]
    } elseif {!$flat} {
        item core_insertion [expr {$late <= $insertion_limit}] \
            [format "%.1f ps to the top's own registers (limit %.0f); partitions' registers need the flat netlist" \
                $late $insertion_limit]
    } else {
        lassign [spread $core_sinks] early late
        item flat_core_skew [expr {$late - $early <= $flat_skew_limit}] \
            [format "%d registers over both levels, skew %.1f ps (limit %.0f), %s" [llength $core_sinks] \
                [expr {$late - $early}] $flat_skew_limit [extreme_sinks $core_sinks]]
        item core_insertion [expr {$late <= $insertion_limit}] \
            [format "%.1f ps from the top's core_clk pin (limit %.0f)" $late $insertion_limit]
        for {set port 0} {$port < 8} {incr port} {
            set sinks [lsearch -all -inline -glob -index 0 $core_sinks u_port$port/*]
            if {[llength $sinks]} {
                lassign [spread $sinks] early late
                item u_port${port}_core_skew [expr {$late - $early <= $level_skew_limit}] \
                    [format "%d registers, skew %.1f ps (limit %.0f)" [llength $sinks] [expr {$late - $early}] \
                        $level_skew_limit]
            }
        }
    }

    # LANE CLOCKS
    # A lane clock is rx_clk<L> in the partition and p<P>_rx_clk<L> at the top, timed from its own pin.
    set lane_clocks [lsort -dictionary [lmap clock [get_clocks -quiet *rx_clk*] {get_name $clock}]]
    if {$level eq "rob_port" || $flat} {
        if {![llength $lane_clocks]} {
            fail_to_run "no lane clock in $sdc"
        }
        foreach clock $lane_clocks {
            set sinks [sink_latencies $clock]
            if {![llength $sinks]} {
                item ${clock}_skew 0 "no register on $clock"
                continue
            }
            lassign [spread $sinks] early late
            item ${clock}_skew [expr {$late - $early <= $lane_skew_limit}] \
                [format "%d registers, skew %.1f ps (limit %.0f), %s" [llength $sinks] [expr {$late - $early}] \
                    $lane_skew_limit [extreme_sinks $sinks]]
            item ${clock}_insertion [expr {$late <= $lane_insertion_limit}] \
                [format "%.1f ps from the lane pin (limit %.0f)" $late $lane_insertion_limit]
        }
    }

    if {[llength $failures]} {
        puts "CHECK clock_tree FAIL [llength $failures] items: [join [lrange $failures 0 9] {, }]"
        exit 1
    }
    puts "CHECK clock_tree PASS"
    exit 0
} message]} {
    fail_to_run [lindex [split $message \n] 0]
}
