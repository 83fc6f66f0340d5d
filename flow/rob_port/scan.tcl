source [file join [file dirname [info script]] settings.tcl]

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Scan flops are sorted into domains by tracing each clock root forward through buffers, inverters and clock
# gates, and within a domain by the net at their clock pin, the root's own first. In shift mode the lane
# roots carry test_clk, but the chains still stay inside one root each.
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

set core_clock_net [[$block findBTerm core_clk] getNet]
dict set domains core [list $core_clock_net [domain_flops $core_clock_net]]
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_clock_net [[[$block findInst u_lane$lane/u_clk_mux/u_mux] findITerm Y] getNet]
    dict set domains lane$lane [list $lane_clock_net [domain_flops $lane_clock_net]]
}

# SYNCHRONIZER PAIRS
# The first stage of a synchronizer is always followed in its chain by its own second stage, so that it feeds
# nothing but that flop, and no chain ends on it.
proc next_flop {flop} {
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

set followers {}
set first_stages 0
dict for {domain entry} $domains {
    foreach flop [concat {*}[lindex $entry 1]] {
        if {[regexp {_sync\\?/stage1} [$flop getName]]} {
            dict set followers [$flop getName] [next_flop $flop]
            incr first_stages
        }
    }
}
set second_stages [lmap flop [dict values $followers] {$flop getName}]

# CHAIN ORDER
# A chain runs down the west half of its flops and back up the east half, row by row in alternate
# directions, so that it starts and ends near the scan pins on the north edge.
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

proc leading_flops {flops second_stages} {
    lmap flop $flops {
        if {[$flop getName] in $second_stages} {
            continue
        }
        set flop
    }
}

# A lane chain takes the ungated registers first and then one clock gate's entry after another, so that
# it changes clock branch only between those groups and few of its hops need hold buffers. The core flops
# are cut into four chains by position from west to east.
set chains {}
for {set lane 0} {$lane < 8} {incr lane} {
    lassign [dict get $domains lane$lane] clock_net branches
    set order [chain_order [leading_flops [lindex $branches 0] $second_stages] $followers]
    set groups {}
    foreach branch [lrange $branches 1 end] {
        set flops [leading_flops $branch $second_stages]
        set y [tcl::mathop::+ {*}[lmap flop $flops {lindex [flop_center $flop] 1}]]
        lappend groups [list [expr {$y / [llength $flops]}] $flops]
    }
    foreach group [lsort -integer -decreasing -index 0 $groups] {
        lappend order {*}[chain_order [lindex $group 1] $followers]
    }
    lappend chains [list $lane $clock_net $order]
}
lassign [dict get $domains core] clock_net branches
set flops [lsort -integer -index 0 [lmap flop [leading_flops [concat {*}$branches] $second_stages] {
    list [lindex [flop_center $flop] 0] $flop
}]]
set share [expr {int(ceil([llength $flops] / 4.0))}]
for {set part 0} {$part < 4} {incr part} {
    set slice [lmap item [lrange $flops [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {lindex $item 1}]
    lappend chains [list [expr {8 + $part}] $clock_net [chain_order $slice $followers]]
}

# STITCHING
# Each scan_in gets its own buffer by the pin. Each chain ends in a DLLx1 lockup latch on the chain's own
# clock, which holds the last bit through the high phase, and the latch drives the buffer that synthesis
# left on scan_out.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set report [open $reports_dir/scan.rpt w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain domain flops first last]
set stitched 0
foreach chain $chains {
    lassign $chain index clock_net order
    set pin [$block findBTerm "scan_in\[$index\]"]
    set input_net [$pin getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $pin connect $input_net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$index]
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block scan_chain${index}_head]
    [$buffer findITerm Y] connect $net
    set pin_box [$pin getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
        incr stitched
    }

    set last [lindex $order end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup$index]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set latch_net [odb::dbNet_create $block scan_chain${index}_tail]
    [$latch findITerm Q] connect $latch_net
    $latch setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $latch setPlacementStatus PLACED
    if {[$last getGroup] ne "NULL"} {
        [$last getGroup] addInst $latch
    }

    set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] findITerm A]
            set tie_net [$driver getNet]
            $driver disconnect
            $driver connect $latch_net
            if {[llength [$tie_net getITerms]] == 1} {
                set tie [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }

    set domain [expr {$index < 8 ? "lane$index" : "core"}]
    puts $report [format "%-6d %-8s %6d  %-40s %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [$last getName]]
}

# CHECK
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts $report "scan flops $scan_flops, stitched $stitched, synchronizer first stages $first_stages"
close $report
if {$stitched != $scan_flops} {
    error "$stitched of $scan_flops scan flops are on a chain"
}

# LEGALIZE
detailed_placement
check_placement -verbose

# SAVE
write_db $build_dir/scan.odb
write_def $build_dir/scan.def
