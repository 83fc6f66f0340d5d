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

proc info_line {name detail} {
    puts [format "%-24s INFO  %s" $name $detail]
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

# The top's trees end in the partitions, so the top is measured through the hierarchy only. Its DEF
# would show each partition's clock pins as registers of every clock.
set flat [expr {$level eq "rob_top"}]
if {$flat && $::env(CHECK_NETLIST) eq ""} {
    fail_to_run "the top is measured on the flat netlist (CHECK_NETLIST and CHECK_SPEF), not on $source_name"
}

# Clock arrival at each register clock pin of a clock, as {name latency} pairs. Macro clock pins are
# left out, and their arrival is reported apart. all_registers also returns registers that the clock
# reaches only through a mux input blocked by case analysis, such as the lane registers behind each
# partition's test_clk pin in functional mode, so a pin counts only where the clock arrives.
proc sink_latencies {clock {kind registers}} {
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *_ASAP7_75t_* $master] != ($kind eq "registers")} {
            continue
        }
        if {$clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
            continue
        }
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

# Clock path to a register's clock pin, walked back over the drivers of its nets: each stage's output pin
# and master with its arrival and the delay since the stage before, in ps. A cell with several inputs is
# left by the one with the latest clock arrival.
proc clock_stages {name} {
    set pin [get_pins $name]
    set stages [list [list $name [get_property [get_cells -of_objects $pin] ref_name] \
        [get_property $pin arrival_max_rise]]]
    while {[llength $stages] < 64} {
        set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
        if {$driver eq ""} {
            break
        }
        set arrival [get_property $driver arrival_max_rise]
        if {[get_ports -quiet [get_full_name $driver]] ne ""} {
            set stages [linsert $stages 0 [list [get_full_name $driver] port $arrival]]
            break
        }
        set cell [get_cells -of_objects $driver]
        set stages [linsert $stages 0 [list [get_full_name $driver] [get_property $cell ref_name] $arrival]]
        set pin {}
        set latest -1e30
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set input_arrival [get_property $input arrival_max_rise]
            if {[llength [get_property $input clocks]] && $input_arrival ne "" && $input_arrival > $latest} {
                set pin $input
                set latest $input_arrival
            }
        }
        if {$pin eq ""} {
            break
        }
    }
    set previous 0.0
    lmap stage $stages {
        lassign $stage name master arrival
        set line [format "%-56s %-22s %+7.1f %7.1f" $name $master [expr {$arrival - $previous}] $arrival]
        set previous $arrival
        set line
    }
}

if {[catch {
    info_line design "$level from $source_name, $corner corner, [dict get {extracted extracted estimated estimated none no} \
        $parasitics] parasitics"

    # PARASITICS
    # An output that drives nothing has no wire to extract. Any other driver without parasitics would be
    # timed as if its wire were not there.
    if {$parasitics eq "extracted"} {
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        set section {}
        set unloaded {}
        set missing {}
        foreach line [split $text \n] {
            if {[regexp {Found \d+ unannotated drivers} $line]} {
                set section unannotated
                continue
            }
            if {[regexp {Found \d+ partially unannotated drivers} $line]} {
                set section partial
                continue
            }
            set name [string trim $line]
            if {$section eq "" || $name eq ""} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin ne "" && $section eq "unannotated"
                    && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
                    && ![llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
                lappend unloaded $name
            } else {
                lappend missing "$name ($section)"
            }
        }
        item parasitics [expr {![llength $missing]}] [expr {[llength $missing]
            ? "[llength $missing] drivers with loads lack parasitics: [join [lrange $missing 0 2] {, }]"
            : "every driver with a load annotated; [llength $unloaded] outputs that drive nothing have none"}]
    }

    # CORE CLOCK
    set core_sinks [sink_latencies core_clk]
    if {![llength $core_sinks]} {
        fail_to_run "no register on core_clk in $source_name"
    }
    set own_sinks [lsearch -all -inline -not -glob -index 0 $core_sinks u_port*]
    lassign [spread $own_sinks] early late
    item core_skew [expr {$late - $early <= $level_skew_limit}] \
        [format "%d registers of %s, skew %.1f ps (limit %.0f), %s" [llength $own_sinks] $level \
            [expr {$late - $early}] $level_skew_limit [extreme_sinks $own_sinks]]

    if {!$flat} {
        # The partition's own insertion counts from its pin, and is part of the top's budget.
        info_line core_insertion [format "%.1f to %.1f ps from the partition's core_clk pin" $early $late]
    } else {
        # Partitions are the hierarchical instances, since the ECO stage's clock delay buffers take names
        # that begin with the partition's.
        set ports [lsort -dictionary [lmap cell [get_cells -quiet u_port*] {
            expr {[get_property $cell is_hierarchical] ? [get_full_name $cell] : [continue]}
        }]]
        if {![llength $ports]} {
            fail_to_run "no partition instance u_port* in $source_name"
        }
        foreach port $ports {
            set sinks [lsearch -all -inline -glob -index 0 $core_sinks $port/*]
            if {![llength $sinks]} {
                item ${port}_core_skew 0 "no register of $port on core_clk"
                continue
            }
            lassign [spread $sinks] early late
            item ${port}_core_skew [expr {$late - $early <= $level_skew_limit}] \
                [format "%d registers, skew %.1f ps (limit %.0f), %.1f to %.1f ps from the top's pin" \
                    [llength $sinks] [expr {$late - $early}] $level_skew_limit $early $late]
        }
        lassign [spread $core_sinks] early late
        item flat_core_skew [expr {$late - $early <= $flat_skew_limit}] \
            [format "%d registers over both levels, skew %.1f ps (limit %.0f), %s" [llength $core_sinks] \
                [expr {$late - $early}] $flat_skew_limit [extreme_sinks $core_sinks]]
        item core_insertion [expr {$late <= $insertion_limit}] \
            [format "%.1f ps from the top's core_clk pin to its latest register (limit %.0f)" $late $insertion_limit]

        # ARRIVALS FOR INTEGRATION
        # The chip balances its registers at the block's ports to the mean arrival of the block's own.
        set values [lmap sink $own_sinks {lindex $sink 1}]
        info_line core_registers [format "top registers %.1f to %.1f ps, mean %.1f ps" \
            {*}[spread $own_sinks] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        set pins [lmap port $ports {get_pins -quiet $port/core_clk}]
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        if {[llength $arrivals] != [llength $ports] || "" in $arrivals} {
            fail_to_run "no clock arrival at a partition's core_clk pin"
        }
        info_line partition_pins [format "%d partition core_clk pins at %.1f to %.1f ps" [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        set fabric [sink_latencies fab_clk]
        if {[llength $fabric]} {
            set values [lmap sink $fabric {lindex $sink 1}]
            info_line fab_registers [format "%d fab_clk registers %.1f to %.1f ps, mean %.1f ps" [llength $fabric] \
                {*}[spread $fabric] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }

        set macros [sink_latencies core_clk macros]
        if {[llength $macros]} {
            lassign [spread $macros] early late
            info_line macro_clocks [format "%d macro clock pins at %.1f to %.1f ps" [llength $macros] $early $late]
        }

        # TREE STAGES
        # The clock path of the top's earliest and latest register and of the latest partition register,
        # as cell, master, delay and arrival in ps.
        set sorted [lsort -real -index 1 $own_sinks]
        set port_sinks [lsort -real -index 1 [lsearch -all -inline -glob -index 0 $core_sinks u_port*]]
        foreach {label sink} [list top_earliest [lindex $sorted 0] top_latest [lindex $sorted end] \
                partition_latest [lindex $port_sinks end]] {
            info_line tree_$label "[lindex $sink 0] at [format %.1f [lindex $sink 1]] ps"
            foreach stage [clock_stages [lindex $sink 0]] {
                puts "    $stage"
            }
        }
    }

    # LANE CLOCKS
    # A lane clock is rx_clk<L> in the partition and p<P>_rx_clk<L> at the top, timed from its own pin.
    set lane_clocks [lsort -dictionary [lmap clock [get_clocks -quiet *rx_clk*] {get_name $clock}]]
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
            [format "%.1f to %.1f ps from the lane pin (limit %.0f)" $early $late $lane_insertion_limit]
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
