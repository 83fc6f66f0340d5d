# NEAR MISSES THROUGH HOLD BUFFERS
# Setup repair on a routed layout sizes and buffers in place, and removes no buffer. A path that hold repair
# padded can then stay a few ps short of the setup margin while its hold has tens of ps in hand: in run 033,
# ing_tdata[421] into a replicator slot register ran through six hold buffers, met setup by 2.7 ps in the flow
# and missed by 0.2 ps at sign-off, with 42 ps of hold at the fast corner. Here the hold buffers on the worst
# path to each end short of the margin go to SLVT one at a time, slowest first, until the end has the margin.
# A swap stands only where the buffer's paths keep the hold margin at both corners and the end gains. Both
# flavors have the same footprint and pins, so no cell moves and no wire changes.

# Worst setup slack at a path's end. Properties and command arguments are in the library's unit, ps.
proc end_setup_slack {end_object} {
    return [get_property $end_object slack_max]
}

# Worst hold slack through a cell's output, at both corners, in ps.
proc cell_hold_slack {name} {
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack eq ""} {
        return 1e9
    }
    return $slack
}

# Hold buffers on one path with their delays, slowest first.
proc path_hold_buffers {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {^(hold\d+)/Y$} $name -> inst]} {
            lappend cells [list $inst [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $cells]
}

# Returns the swaps, each as {cell from to end}, and the ends left short of the margin as {end slack}.
proc speed_near_misses {margin hold_margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set margin_s $margin
    set hold_s $hold_margin
    set swaps {}
    set short {}
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin_s -sort_by_slack]
    foreach path $paths {
        set end_object [get_property $path endpoint]
        set end_name [get_full_name $end_object]
        foreach entry [path_hold_buffers $path] {
            set slack [end_setup_slack $end_object]
            if {$slack >= $margin_s} {
                break
            }
            set name [lindex $entry 0]
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || ![regexp {_ASAP7_75t_(R|L)$} $master]} {
                continue
            }
            set fast [regsub {_(R|L)$} $master _SL]
            if {[$db findMaster $fast] eq "NULL"} {
                continue
            }
            replace_cell [get_cells $name] $fast
            if {[cell_hold_slack $name] < $hold_s || [end_setup_slack $end_object] <= $slack} {
                replace_cell [get_cells $name] $master
                continue
            }
            lappend swaps [list $name $master $fast $end_name]
        }
        set slack [end_setup_slack $end_object]
        if {$slack < $margin_s} {
            lappend short [list $end_name $slack]
        }
    }
    return [list $swaps $short]
}

# Puts each swapped cell back to its former flavor.
proc undo_swaps {swaps} {
    foreach swap [lreverse $swaps] {
        lassign $swap name from to end
        replace_cell [get_cells $name] $from
    }
}
