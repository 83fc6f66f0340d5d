# LAYOUT SNAPSHOT
# Each cell's master and place, and each signal net's pins, so that an edit can be listed and its nets
# routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc layout_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [list $cells $nets]
}

# LAYOUT CHANGES
# Added, removed, resized and moved cells against a snapshot, and the signal nets whose pins changed or
# moved. Supply nets are left out, since their wires are special and the edit does not touch them.
proc layout_changes {block snapshot} {
    lassign $snapshot cells nets
    set added {}
    set resized {}
    set moved {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells $name]} {
            lappend added "$name $master"
        } else {
            lassign [dict get $cells $name] old_master x y orient
            if {$master ne $old_master} {
                lappend resized "$name $old_master $master"
            } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
                lappend moved $name
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set removed {}
    dict for {name record} $cells {
        if {[$block findInst $name] eq "NULL"} {
            lappend removed "$name [lindex $record 0]"
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    return [dict create added $added removed $removed resized $resized moved $moved \
        nets [lsort [dict keys $touched]]]
}

# LEGALIZATION
# Cells that the edit left alone are locked, so that only new and resized cells move, and get their
# own status back afterwards.
proc legalize_changed_cells {block snapshot} {
    lassign $snapshot cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [$inst isFixed]} {
            continue
        }
        lassign [dict get $cells $name] master x y orient status
        if {[[$inst getMaster] getName] eq $master && [list {*}[$inst getLocation] [$inst getOrient]] eq \
            [list $x $y $orient]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst $status
        }
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
}

# WORST SLACK
# In ps, setup and hold at each corner, as a dict keyed by "corner side".
proc worst_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            dict set slacks "$corner [expr {$side eq "max" ? "setup" : "hold"}]" \
                [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        }
    }
    return $slacks
}

# ECO REPORT
proc write_change_list {report changes} {
    foreach kind {added removed resized moved nets} {
        set items [dict get $changes $kind]
        puts $report ""
        puts $report "[dict get {added "cells added" removed "cells removed" resized "cells resized" \
            moved "cells moved" nets "nets routed again"} $kind]: [llength $items]"
        foreach item $items {
            puts $report "  $item"
        }
    }
}

proc write_eco_report {file before after changes violations} {
    set report [open $file w]
    puts $report [format "%-12s %10s %10s" "worst slack" "before" "after"]
    dict for {key value} $before {
        puts $report [format "%-12s %10.1f %10.1f" $key $value [dict get $after $key]]
    }
    puts $report "router violations after the stage: $violations"
    write_change_list $report $changes
    close $report
}
