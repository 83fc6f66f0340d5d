# CLOCK DOMAINS
# Scan flops are found by tracing a clock root forward through buffers, inverters and clock gates. They
# come back grouped by the net at their clock pin, the root's own first.
proc domain_flops {root_net} {
    set branches {}
    set nets [list $root_net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    dict lappend branches [$net getId] $inst
                }
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [dict values $branches]
}

# SYNCHRONIZER PAIRS
# The flop that a synchronizer's first stage feeds, through at most three buffers.
proc second_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {$inst eq $flop} {
                continue
            }
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL"} {
                lappend next [$output getNet]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set net [lindex $next 0]
    }
    error "no second stage behind [$flop getName]"
}

# CHAIN ORDER
# A chain runs down the west half of its flops and back up the east half, row by row in alternate
# directions, so that it starts and ends at the north edge. A synchronizer's second stage follows its
# first, so that the first stage feeds nothing else and no chain ends on it.
proc flop_center {flop} {
    set box [$flop getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops downward} {
    set rows {}
    foreach flop $flops {
        lassign [flop_center $flop] x y
        dict lappend rows $y [list $x $flop]
    }
    set order {}
    set direction increasing
    foreach y [lsort -integer -[expr {$downward ? "decreasing" : "increasing"}] [dict keys $rows]] {
        foreach item [lsort -integer -$direction -index 0 [dict get $rows $y]] {
            lappend order [lindex $item 1]
        }
        set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    return $order
}

proc chain_order {flops followers} {
    set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [flop_center $flop] 0] $flop}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
    set order {}
    foreach flop [concat [serpentine $west 1] [serpentine $east 0]] {
        lappend order $flop
        if {[dict exists $followers [$flop getName]]} {
            lappend order [dict get $followers [$flop getName]]
        }
    }
    return $order
}

# CHAIN TRACE
# The cells that take a scan net's signal: scan flops at SI, lockup latches at D and the scan_out port,
# looked for through buffers and inverters that repair has put on the way.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getBTerms] {
            if {[string match scan_out* [$pin getName]]} {
                lappend found [list port [$pin getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D"} {
                lappend found [list cell $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Flops of a chain in order from its scan_in pin, and the lockup latch that ends it.
proc chain_flops {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1 || [lindex $next 0 0] ne "cell"} {
            error "chain $index breaks after [llength $flops] flops"
        }
        set cell [lindex $next 0 1]
        if {[string match DLL* [[$cell getMaster] getName]]} {
            return [list $flops $cell]
        }
        lappend flops $cell
        set net [[$cell findITerm QN] getNet]
    }
}

# OUT AND BACK
# For chains whose scan pins all sit at one end of a long die. The chain runs east along the upper half
# of its flops and back west along the lower half, column by column in alternate directions, so that it
# ends next to where it started.
proc column_serpentine {flops eastward column_width} {
    set columns {}
    foreach flop $flops {
        lassign [flop_center $flop] x y
        dict lappend columns [expr {int($x / $column_width)}] [list $y $flop]
    }
    set order {}
    set direction increasing
    foreach column [lsort -integer -[expr {$eastward ? "increasing" : "decreasing"}] [dict keys $columns]] {
        foreach item [lsort -integer -$direction -index 0 [dict get $columns $column]] {
            lappend order [lindex $item 1]
        }
        set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    return $order
}

proc out_and_back_order {flops followers column_width} {
    set by_y [lsort -integer -index 0 [lmap flop $flops {list [lindex [flop_center $flop] 1] $flop}]]
    set half [expr {[llength $by_y] / 2}]
    set lower [lmap item [lrange $by_y 0 [expr {$half - 1}]] {lindex $item 1}]
    set upper [lmap item [lrange $by_y $half end] {lindex $item 1}]
    set order {}
    foreach flop [concat [column_serpentine $upper 1 $column_width] [column_serpentine $lower 0 $column_width]] {
        lappend order $flop
        if {[dict exists $followers [$flop getName]]} {
            lappend order [dict get $followers [$flop getName]]
        }
    }
    return $order
}

# LEAF ORDER
# Once the tree stands, a chain is taken leaf by leaf. The flops of one clock leaf stay together, in the
# order in which the chain first met them, so that the chain changes leaf as seldom as it can and few
# hops need hold buffers. A synchronizer's second stage stays behind its first. Buffers that only fed the
# old scan hops are removed, and repair buffers the new hops again.
proc restitch_by_leaf {block index} {
    lassign [chain_flops $block $index] flops latch
    set groups {}
    set keys {}
    set previous ""
    foreach flop $flops {
        if {$previous ne "" && [regexp {_sync\\?/stage1} [$previous getName]]} {
            set key $previous_key
        } else {
            set key [[[$flop findITerm CLK] getNet] getId]
        }
        if {![dict exists $groups $key]} {
            lappend keys $key
        }
        dict lappend groups $key $flop
        set previous $flop
        set previous_key $key
    }

    set net [[[lindex $flops 0] findITerm SI] getNet]
    foreach key $keys {
        foreach flop [dict get $groups $key] {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$flop findITerm QN] getNet]
        }
    }
    set latch_input [$latch findITerm D]
    $latch_input disconnect
    $latch_input connect $net
    return [list [llength $flops] [llength $keys]]
}

proc remove_unloaded_buffers {block} {
    set removed 0
    while {1} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr found
        }
        if {!$found} {
            return $removed
        }
        incr removed $found
    }
}
