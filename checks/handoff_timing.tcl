# INPUTS
set level $::env(CHECK_LEVEL)
foreach {name value} {THREADS 2 PORT_BUILD build/rob_port TOP_BUILD build/rob_top PORT_VIEWS build/rob_port/views} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

proc fail_to_run {message} {
    puts "CHECK handoff_views FAIL cannot run: $message"
    exit 2
}

if {[catch {
    source flow/$level/settings.tcl
    source flow/common/corner_libs.tcl
    set corner $::env(CHECK_CORNER)
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    read_db $build_dir/final.odb
    read_spef $::env(CHECK_SPEF)

    # CONSTRAINTS
    # The views' constraints without port delays and uncertainty, since the model holds neither. Each
    # chosen port then gets a delay of 0 on its arc's clock.
    set source [open $::env(CHECK_SDC)]
    set lines [split [read $source] \n]
    close $source
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M}]
    set sdc [file rootname $::env(CHECK_OUT)].sdc
    set copy [open $sdc w]
    puts $copy [join $kept \n]
    close $copy
    set ::clock_tree_built 1
    read_sdc $sdc
    set_clock_uncertainty 0 [all_clocks]

    set clock_of {}
    foreach clock [all_clocks] {
        foreach pin [get_property [get_clocks $clock] sources] {
            dict set clock_of [get_full_name $pin] [get_name [get_clocks $clock]]
        }
    }

    set source [open $::env(CHECK_ARCS)]
    set arcs [lmap line [split [string trim [read $source]] \n] {split $line \t}]
    close $source
    foreach arc $arcs {
        lassign $arc kind pin clock_pin
        if {![dict exists $clock_of $clock_pin]} {
            error "no clock on $clock_pin"
        }
        set clock [dict get $clock_of $clock_pin]
        if {$kind eq "setup"} {
            set_input_delay 0 -clock $clock -add_delay [get_ports $pin]
        } elseif {$kind eq "output"} {
            set_output_delay 0 -clock $clock -add_delay [get_ports $pin]
        }
    }
} message]} {
    fail_to_run [lindex [split $message \n] 0]
}

if {[catch {
    set out [open $::env(CHECK_OUT) w]

    # SETUP
    # With the SDC's derates, which the model folds into its checks. The setup figure is the data delay
    # less the capture clock's arrival plus the register's setup time, or arrival - required + period.
    foreach arc $arcs {
        lassign $arc kind pin clock_pin
        if {$kind ne "setup"} {
            continue
        }
        set clock [dict get $clock_of $clock_pin]
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay max]
            set value none
            if {[llength $ends]} {
                set end [lindex $ends 0]
                set value [format %.3f [expr {[get_property $end arrival] - [get_property $end required] + $period}]]
            }
            puts $out [join [list setup $pin $clock_pin $edge max $value] \t]
        }
    }

    # DELAYS
    # Without derates, since the model leaves them to the level that reads it.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach arc $arcs {
        lassign $arc kind pin clock_pin
        if {$kind ne "output"} {
            continue
        }
        set clock [dict get $clock_of $clock_pin]
        foreach side {max min} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -from $clock -${edge}_to [get_ports $pin] -path_delay $side]
                set value none
                if {[llength $ends]} {
                    set value [format %.3f [get_property [lindex $ends 0] arrival]]
                }
                puts $out [join [list output $pin $clock_pin $edge $side $value] \t]
            }
        }
    }

    # INSERTION
    # Earliest and latest arrival at the clock's register pins, with the clock tree inside each macro, as the
    # model counts it: a lane clock of the top reaches registers only inside the partitions.
    foreach arc $arcs {
        lassign $arc kind pin clock_pin
        if {$kind ne "insertion"} {
            continue
        }
        set clock [dict get $clock_of $clock_pin]
        with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
        foreach edge {rise fall} {
            set found [regexp -line "^$edge -> $edge\\n(?:.*\\n)*?\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+)\\s+latency\$" \
                $text -> early late]
            if {!$found} {
                puts $out [join [list insertion $pin $clock_pin $edge min none] \t]
                puts $out [join [list insertion $pin $clock_pin $edge max none] \t]
                continue
            }
            puts $out [join [list insertion $pin $clock_pin $edge min $early] \t]
            puts $out [join [list insertion $pin $clock_pin $edge max $late] \t]
        }
    }
    close $out
    puts "measured [llength $arcs] arcs into $::env(CHECK_OUT)"
} message]} {
    fail_to_run [lindex [split $message \n] 0]
}
