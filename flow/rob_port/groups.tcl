# LANE GROUPS
# Buffers that repair or the tree builder adds join no group, and the legalizer keeps them out of the lane
# regions. A new cell whose loads all belong to one lane joins that lane's group, over a few passes for
# buffer chains. Its driver does not count, so that a clock tree's leaf moves in beside its registers.
proc join_lane_groups {block} {
    set joined 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set before $joined
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
                continue
            }
            set groups {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    lappend groups none
                }
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {[$other getInst] ne $inst} {
                        lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
                    }
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && $groups ne "none"} {
                [$block findGroup $groups] addInst $inst
                incr joined
            }
        }
        if {$joined == $before} {
            break
        }
    }
    return $joined
}
