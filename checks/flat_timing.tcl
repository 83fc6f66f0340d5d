# INPUTS
foreach {name value} {THREADS 4 PORT_BUILD build/rob_port TOP_BUILD build/rob_top PORT_VIEWS build/rob_port/views
    CHECK_LEVEL rob_top CHECK_TOP rob_top CHECK_PARTITION rob_port CHECK_NETLIST {} CHECK_SPEF {}
    CHECK_MODES {func shift} CHECK_TOP_SDC constraints/rob_top.%s.sdc CHECK_PORT_SDC constraints/rob_port.%s.sdc
    CHECK_REPORT build/checks/flat_timing_parasitics.rpt} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
set top $::env(CHECK_TOP)
set partition $::env(CHECK_PARTITION)
set corners {slow fast}
set path_count 3
set report_file $::env(CHECK_REPORT)
file mkdir [file dirname $report_file]

set failures {}
proc item {name ok detail} {
    global failures
    puts [format "%-28s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        lappend failures $name
    }
}

proc info_line {name detail} {
    puts [format "%-28s INFO  %s" $name $detail]
}

proc fail_to_run {message} {
    puts "CHECK flat_timing FAIL cannot run: $message"
    exit 2
}

# Captured tool messages
proc messages {text pattern} {
    lsearch -all -inline -regexp [split $text \n] $pattern
}

proc first_lines {lines count} {
    set shown [lmap line [lrange $lines 0 [expr {$count - 1}]] {string trim $line}]
    if {[llength $lines] > $count} {
        lappend shown "and [expr {[llength $lines] - $count}] more"
    }
    join $shown "; "
}

# PARTITION EXCEPTIONS
# The partition's SDC runs in a child interpreter in which object queries only return what they asked
# for and SDC commands only record. Path exceptions come back with every object put under the instance:
# pins and cells get its name as a prefix, clocks become the top's clocks that arrive at its pins, and a
# port becomes the instance's pin. The clocks, port budgets, drive, load, derates and case values of the
# partition's SDC describe it standing alone; the top SDC owns those in the flat design, so they are
# dropped, and any other command stops the check.
namespace eval ::partition_sdc {
    variable recorded {}
    variable boundary_commands {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
        set_timing_derate set_input_delay set_output_delay}
    variable exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}

    proc query {kind args} {
        if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
            error "$kind $args has options that the flat check does not carry"
        }
        list [list $kind [lindex $args 0]]
    }

    proc record {command args} {
        variable recorded
        lappend recorded [list $command $args]
        return
    }

    proc source_file {file} {
        if {$file ne "/opt/signoff/sdc.tcl"} {
            error "it sources $file"
        }
        return
    }

    # Bus subscripts such as rx_rst_n[*] stay names, as in the timer's own interpreter.
    proc unknown_command {name args} {
        if {![llength $args] && [regexp {^(\*|\d+(:\d+)?)$} $name]} {
            return "\[$name\]"
        }
        error "$name is not carried into the flat design"
    }

    proc load {sdc} {
        variable recorded {}
        variable boundary_commands
        variable exception_commands
        set child [interp create]
        foreach command [concat $boundary_commands $exception_commands] {
            $child alias $command ::partition_sdc::record $command
        }
        foreach kind {get_ports get_pins get_cells get_clocks} {
            $child alias $kind ::partition_sdc::query $kind
        }
        $child alias all_clocks ::partition_sdc::query get_clocks *
        $child alias all_inputs ::partition_sdc::query all_inputs *
        $child alias all_outputs ::partition_sdc::query all_outputs *
        $child alias source ::partition_sdc::source_file
        $child alias unknown ::partition_sdc::unknown_command
        # Port budgets are dropped, so their clock reference is never looked up.
        $child alias at_mean_arrival list -clock
        set file [open $sdc]
        set text [read $file]
        close $file
        set failed [catch {$child eval $text} message]
        interp delete $child
        if {$failed} {
            error "$sdc: $message"
        }
        return $recorded
    }

    proc exceptions {sdc} {
        variable exception_commands
        lsearch -all -inline -regexp [load $sdc] "^([join $exception_commands |]) "
    }

    # rx_clk<L> of u_port<P> is p<P>_rx_clk<L> at the top.
    proc top_clock_pattern {instance pattern} {
        if {[regexp {(\d+)$} $instance -> port]} {
            regsub {^rx_clk} $pattern p${port}_rx_clk pattern
        }
        return $pattern
    }

    # Query under an instance
    proc resolve {instance token} {
        if {[llength $token] != 2} {
            error "'$token' is named without a query"
        }
        lassign $token kind patterns
        set found {}
        foreach pattern $patterns {
            switch $kind {
                get_pins - get_ports { set objects [get_pins -quiet $instance/$pattern] }
                get_cells { set objects [get_cells -quiet $instance/$pattern] }
                all_inputs { set objects [get_pins -quiet -filter "direction == input" $instance/*] }
                all_outputs { set objects [get_pins -quiet -filter "direction == output" $instance/*] }
                get_clocks { set objects [get_clocks -quiet [top_clock_pattern $instance $pattern]] }
            }
            if {![llength $objects]} {
                return -code error -errorcode {FLAT NOTHING} "$kind $pattern matches nothing in $instance"
            }
            lappend found {*}$objects
        }
        list $found [expr {$kind in {get_ports all_inputs all_outputs}}]
    }

    # A partition port in -from or -to becomes a -through of the instance's pin, ahead of or after the
    # other -through points, since a hierarchical pin is no start or end point. Where the top SDC bounds
    # the same path from its start or to its end, the top's exception outranks one through a pin, so the
    # top's end-to-end bound holds there; elsewhere the partition's bound covers the top's wire as well.
    proc rewrite {instance command arguments} {
        set lists {options {} from {} through {} port_to {} to {}}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            if {![regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge side]} {
                dict lappend lists options $word
                continue
            }
            incr index
            if {![llength [lindex $arguments $index]]} {
                error "$command has an empty $word"
            }
            set objects {}
            set kinds {}
            foreach token [lindex $arguments $index] {
                lassign [resolve $instance $token] found is_port
                lappend objects {*}$found
                lappend kinds $is_port
            }
            if {[lsort -unique $kinds] eq {0 1}} {
                error "$command mixes partition ports with other objects in $word"
            }
            if {$side eq "through" || !$is_port} {
                dict lappend lists $side $word $objects
            } elseif {$side eq "from"} {
                dict set lists through [concat [list -${edge}through $objects] [dict get $lists through]]
            } else {
                dict lappend lists port_to -${edge}through $objects
            }
        }
        concat [list $command] {*}[dict values $lists]
    }
}

if {[catch {
    # FILES
    if {![llength $::env(CHECK_NETLIST)]} {
        error "no netlist given (CHECK_NETLIST)"
    }
    foreach netlist $::env(CHECK_NETLIST) {
        if {![file exists $netlist]} {
            error "no netlist $netlist"
        }
    }
    set top_spef {}
    set instance_spef {}
    foreach entry $::env(CHECK_SPEF) {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
            dict set instance_spef $instance $file
        } else {
            lappend top_spef $entry
            set file $entry
        }
        if {![file exists $file]} {
            error "no SPEF $file"
        }
    }
    foreach mode $::env(CHECK_MODES) {
        foreach sdc [list [format $::env(CHECK_TOP_SDC) $mode] [format $::env(CHECK_PORT_SDC) $mode]] {
            if {![file exists $sdc]} {
                error "no SDC $sdc"
            }
        }
    }

    # LIBRARIES
    # The partition's own timing views are left out, so that its instances link to its netlist.
    source flow/$::env(CHECK_LEVEL)/settings.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $libs $corner] {
            if {![string match $port_views/* $lib]} {
                read_liberty -corner $corner $lib
            }
        }
    }
    foreach netlist $::env(CHECK_NETLIST) {
        read_verilog $netlist
    }
} message]} {
    fail_to_run [lindex [split $message \n] 0]
}

# Linking clears the constraints, so each mode links and reads the parasitics again.
proc read_flat_design {} {
    global top partition top_spef instance_spef link_text spef_text instances
    with_output_to_variable link_text {set linked [link_design $top]}
    if {!$linked} {
        error "link_design $top failed: [first_lines [messages $link_text {ERROR|WARNING}] 3]"
    }
    set cells [get_cells -quiet -filter "ref_name == $partition" *]
    set instances [lsort -dictionary [lmap cell $cells {get_full_name $cell}]]
    set spef_text {}
    foreach file $top_spef {
        with_output_to_variable text {read_spef $file}
        append spef_text $text
    }
    dict for {instance file} $instance_spef {
        with_output_to_variable text {read_spef -path $instance $file}
        append spef_text $text
    }
}

if {[catch {
    # LINK
    read_flat_design
    # Fillers and tap cells have no Liberty view and become empty boxes, which time nothing. Any other
    # cell without a view, a partition linked to a box, or any other link message is an error.
    set physical_only {^(FILLER|TAPCELL|DECAP)}
    set link_problems {}
    set empty_boxes {}
    foreach line [messages $link_text {ERROR|WARNING}] {
        if {[regexp {LPN-0068} $line]} {
            continue
        }
        if {[regexp {STA-0198\]\s+\S+ line \d+: (\S+) is neither} $line -> master]
                && [regexp $physical_only $master]} {
            lappend empty_boxes $master
            continue
        }
        lappend link_problems $line
    }
    if {![llength $instances]} {
        lappend link_problems "no instance of $partition in $top"
    }
    foreach instance $instances {
        if {![get_property [get_cells $instance] is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
            lappend link_problems "$instance is not linked to the netlist of $partition"
        }
    }
    set boxed 0
    foreach master [lsort -unique $empty_boxes] {
        incr boxed [llength [get_cells -hierarchical -quiet -filter "ref_name == $master" *]]
    }
    set leaf_count [expr {[sta::network_leaf_instance_count] - $boxed}]
    item link [expr {![llength $link_problems]}] [expr {[llength $link_problems]
        ? [first_lines $link_problems 3]
        : "$leaf_count cells with timing, [llength $instances] instances of $partition\
           ([join $instances {, }]), $boxed physical-only cells ([join [lsort -unique $empty_boxes] {, }])"}]

    # PARASITICS
    set missing {}
    if {![llength $top_spef]} {
        lappend missing $top
    }
    foreach instance $instances {
        if {![dict exists $instance_spef $instance]} {
            lappend missing $instance
        }
    }
    foreach instance [dict keys $instance_spef] {
        if {$instance ni $instances} {
            error "SPEF given for $instance, which is no instance of $partition"
        }
    }
    # Drivers without parasitics are sorted, and every one is listed in the report. An output that drives
    # nothing has no wire to extract. A top port whose net reaches partition pins alone lies on them, with
    # no wire at the top, so its net must take its wire from the partition's SPEF. Any other driver without
    # parasitics, or with parasitics on part of its net, fails.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set counts {}
    set section {}
    set unloaded {}
    set loaded {}
    foreach line [split $annotation \n] {
        if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            dict set counts $section $count
            continue
        }
        set name [string trim $line]
        if {$section eq "" || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $pin]
        if {$section eq "unannotated" && $pin ne "" && ($net eq ""
                || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    && ![llength [get_ports -quiet -of_objects $net]]))} {
            lappend unloaded $name
        } else {
            lappend loaded "$name ($section)"
        }
    }
    if {[dict size $counts] != 2} {
        error "no parasitic annotation count in '[string trim [lindex [split $annotation \n] 0]]'"
    }
    set on_partition_pins {}
    foreach port [get_ports *] {
        set net [get_nets -quiet -of_objects $port]
        set pins [get_pins -quiet -of_objects $net]
        if {![llength $pins] || [llength [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] \
                "^([join $instances |])/"]]} {
            continue
        }
        lappend on_partition_pins [get_full_name $port]
        with_output_to_variable text {report_net -digits 4 [get_full_name $net]}
        if {![regexp {Wire capacitance: ([\d.eE+-]+)} $text -> wire] || $wire == 0} {
            lappend loaded "[get_full_name $port] (no wire from the partition's SPEF)"
        }
    }
    set report [open $report_file w]
    foreach {title names} [list "loaded drivers without parasitics" $loaded \
            "outputs that drive nothing, with no wire to extract" $unloaded \
            "top ports whose nets reach partition pins alone, wired by the partition's SPEF" $on_partition_pins] {
        puts $report "# [llength $names] $title"
        puts $report [join $names \n]
    }
    close $report
    set spef_errors [messages $spef_text ERROR]
    set spef_warnings [messages $spef_text WARNING]
    set detail "[llength $top_spef] top SPEF, [dict size $instance_spef] partition SPEF;\
        [llength $loaded] loaded drivers without parasitics or with part, [llength $unloaded] outputs that drive\
        nothing, [llength $on_partition_pins] top ports on partition pins; listed in $report_file"
    if {[llength $loaded]} {
        append detail "; [first_lines $loaded 3]"
    }
    if {[llength $missing]} {
        append detail "; no SPEF for [join $missing {, }]"
    }
    if {[llength $spef_errors]} {
        append detail "; [first_lines $spef_errors 2]"
    }
    item parasitics [expr {![llength $missing] && ![llength $spef_errors] && ![llength $loaded]}] $detail
    if {[llength $spef_warnings]} {
        set kinds {}
        foreach line $spef_warnings {
            regexp {\[WARNING (\S+)\]} $line -> code
            dict incr kinds $code
        }
        info_line spef_messages \
            "[llength $spef_warnings] warnings: [join [lmap {code count} $kinds {list $code $count}] {, }]"
    }
} message]} {
    fail_to_run [lindex [split $message \n] 0]
}

# Path ends, worst first
proc path_rows {ends} {
    set rows [lmap end $ends {list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]}]
    lsort -real -index 0 $rows
}

proc path_text {row} {
    if {![llength $row]} {
        return "no path"
    }
    format "%8.1f ps  %s -> %s" {*}$row
}

if {[catch {
    foreach mode $::env(CHECK_MODES) {
        set top_sdc [format $::env(CHECK_TOP_SDC) $mode]
        set port_sdc [format $::env(CHECK_PORT_SDC) $mode]
        if {$mode ne [lindex $::env(CHECK_MODES) 0]} {
            read_flat_design
        }

        # CONSTRAINTS
        # The top SDC's port budgets count from the mean clock arrival over every register it sees, which
        # in the flat design includes the partitions' registers.
        set ::clock_tree_built 1
        with_output_to_variable sdc_text {read_sdc $top_sdc}
        set exceptions [::partition_sdc::exceptions $port_sdc]
        set applied 0
        set unmatched {}
        with_output_to_variable exception_text {
            foreach instance $instances {
                foreach recorded $exceptions {
                    try {
                        {*}[::partition_sdc::rewrite $instance {*}$recorded]
                        incr applied
                    } trap {FLAT NOTHING} {message} {
                        lappend unmatched "[lindex $recorded 0]: $message"
                    }
                }
            }
        }
        set_propagated_clock [all_clocks]

        # A constraint that reaches no path, or an object that is not found, leaves paths timed as if the
        # constraint were not there.
        set nothing {not found|no path can|matches no|STA-3440}
        lappend unmatched {*}[messages $sdc_text $nothing] {*}[messages $exception_text $nothing]
        item ${mode}_constraints [expr {![llength $unmatched]}] [expr {[llength $unmatched]
            ? [first_lines $unmatched 3]
            : "$top_sdc, and [llength $exceptions] exceptions of $port_sdc in each of [llength $instances]\
               instances ($applied in all)"}]

        # CLOCKS
        set inside {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[lsearch -glob $instances [lindex [split [get_full_name $source] /] 0]] >= 0} {
                    lappend inside "[get_name $clock] on [get_full_name $source]"
                }
            }
        }
        item ${mode}_clocks [expr {![llength $inside]}] [expr {[llength $inside]
            ? "defined inside a partition: [first_lines $inside 3]"
            : "[llength [all_clocks]] clocks of the top, propagated, none defined inside a partition"}]

        # SETUP AND HOLD
        set into [get_pins -of_objects [get_cells $instances] -filter "direction == input"]
        set out_of [get_pins -of_objects [get_cells $instances] -filter "direction == output"]
        foreach corner $corners {
            set scene [sta::find_scene $corner]
            foreach side {max min} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
                set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
                # Failing endpoints
                set failing {}
                foreach row [path_rows [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
                        -group_path_count 100000000 -endpoint_path_count 1]] {
                    if {[lindex $row 0] < 0} {
                        dict set failing [lindex $row 2] 1
                    }
                }
                if {$worst > 1e20} {
                    item ${mode}_${corner}_$check 0 "no timed path"
                    continue
                }
                item ${mode}_${corner}_$check [expr {$worst >= 0}] \
                    [format "wns %.1f ps, tns %.1f ps, %d failing endpoints" $worst $total [dict size $failing]]
                # Worst paths
                set rows [path_rows [find_timing_paths -scenes $corner -path_delay $side \
                    -group_path_count $path_count -endpoint_path_count 1]]
                set shown {}
                foreach row $rows {
                    if {[llength $shown] < $path_count && [lindex $row 2] ni $shown} {
                        lappend shown [lindex $row 2]
                        puts [format "    %-24s %s" worst [path_text $row]]
                    }
                }
                # Across the partition pins
                foreach {direction pins} [list "into partition" $into "out of partition" $out_of] {
                    set row [lindex [path_rows [find_timing_paths -through $pins -scenes $corner \
                        -path_delay $side -group_path_count 1 -endpoint_path_count 1]] 0]
                    puts [format "    %-24s %s" $direction [path_text $row]]
                }
            }
        }

        # CHAIN LINKS
        # The top's chain-link exceptions pass through partition pins, which bound the lockup latch to
        # scan input paths only where the timer carries a hierarchical pin as a -through point.
        set scan_outputs [get_pins -quiet [lmap instance $instances {set pattern "$instance/scan_out\[*\]"}]]
        if {[llength $scan_outputs]} {
            set rows [path_rows [find_timing_paths -through $scan_outputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1]]
            info_line ${mode}_chain_links "[llength $rows] ends behind the partitions' scan outputs, worst\
                [path_text [lindex $rows 0]]"
        }

        # UNCONSTRAINED ENDPOINTS
        # The timer's check of the constraints also lists data pins behind a max delay from an input without
        # input delay, which the timer does bound; those with a setup slack are taken off. An input port
        # that feeds nothing is counted apart, as are the ends that only the path search finds: pins that
        # drive nothing, and gate inputs behind which a case value stops the path.
        with_output_to_variable setup_text {check_setup -unconstrained_endpoints -no_clock -verbose}
        set unconstrained {}
        set dead_ends {}
        foreach line [split $setup_text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Warning:* $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            set port [get_ports -quiet $name]
            set object [expr {$pin ne "" ? $pin : $port}]
            set slack [expr {$object eq "" ? "" : [get_property $object slack_max]}]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                continue
            }
            if {$port ne "" && [get_property $port direction] eq "input"} {
                lappend dead_ends $name
            } else {
                lappend unconstrained $name
            }
        }
        foreach end [find_timing_paths -unconstrained -path_group unconstrained -path_delay max \
                -group_path_count 100000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $end endpoint]]
            if {$name ni $unconstrained} {
                lappend dead_ends $name
            }
        }
        set dead_ends [lsort -unique $dead_ends]
        item ${mode}_unconstrained [expr {![llength $unconstrained]}] [expr {[llength $unconstrained]
            ? "[llength $unconstrained] endpoints: [first_lines $unconstrained 5]"
            : "no unconstrained endpoint"}]
        if {[llength $dead_ends]} {
            info_line ${mode}_dead_ends "[llength $dead_ends] ends that hold no check: [first_lines $dead_ends 3]"
        }
    }
} message]} {
    fail_to_run [lindex [split $message \n] 0]
}

if {[llength $failures]} {
    puts "CHECK flat_timing FAIL [llength $failures] items: [join [lrange $failures 0 9] {, }]"
    exit 1
}
puts "CHECK flat_timing PASS"
exit 0
