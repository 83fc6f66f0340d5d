# THRESHOLD RECOVERY
# Cells go back from SLVT to RVT, most slack first, until the SLVT share is under the aim. A cell is taken
# back only where its paths keep the margin afterwards, timed again after each swap, since swapping all
# cells of one first ranking at once stacked up to 80 ps on single paths. Both flavors have the same
# footprint and pins, so no wire changes. Clock cells and cells kept as they are stay.
proc slvt_share {block} {
    set total 0
    set low 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master] || [string match FILL* $master]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL $master]} {
            incr low
        }
    }
    return [expr {100.0 * $low / $total}]
}

proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc recover_threshold {block aim margin} {
    set db [ord::get_db]
    set total 0
    set ranked {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master] || [string match FILL* $master]} {
            continue
        }
        incr total
        if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
            continue
        }
        set worst 1e9
        set clock 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        if {!$clock} {
            lappend ranked [list $inst $worst]
        }
    }
    set low [llength $ranked]
    set excess [expr {$low - int(floor($aim / 100.0 * $total))}]
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lassign $entry inst slack
        if {$swapped >= $excess || $slack < $margin} {
            break
        }
        set fast [$inst getMaster]
        set regular [$db findMaster [regsub {_SL$} [$fast getName] _R]]
        if {$regular eq "NULL" || [cell_slack $inst] < $margin} {
            continue
        }
        set cell [get_cells [$inst getName]]
        replace_cell $cell [$regular getName]
        if {[cell_slack $inst] < $margin} {
            replace_cell $cell [$fast getName]
            continue
        }
        incr swapped
    }
    return $swapped
}
