# INPUTS
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
foreach {name value} {THREADS 4 PORT_BUILD build/rob_port TOP_BUILD build/rob_top PORT_VIEWS build/rob_port/views} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

# RESULTS
set failures {}
proc item {name ok detail} {
    global failures
    puts [format "%-20s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        lappend failures $name
    }
}

proc finish {} {
    global failures
    if {[llength $failures]} {
        puts "CHECK floorplan FAIL [join $failures {, }]"
        exit 1
    }
    puts "CHECK floorplan PASS"
    exit 0
}

# HELPERS
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# A short list of offenders for the result line.
proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "... ([llength $names] in all)"
    }
    return [join $shown { }]
}

proc layer_range_within {range top} {
    foreach layer [split $range -] {
        if {![regexp {^M(\d+)$} $layer -> number] || $number < 1 || $number > $top} {
            return 0
        }
    }
    return 1
}

# PIN GEOMETRY
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

proc on_edge {bterm edge} {
    global die
    set boxes [pin_boxes $bterm]
    if {![llength $boxes]} {
        return 0
    }
    foreach box $boxes {
        switch $edge {
            north {set ok [expr {[$box yMax] == [$die yMax]}]}
            south {set ok [expr {[$box yMin] == [$die yMin]}]}
        }
        if {!$ok} {
            return 0
        }
    }
    return 1
}

# Pin position along the edge: the centre of its shapes.
proc within_x {bterm x1 x2} {
    set boxes [pin_boxes $bterm]
    if {![llength $boxes]} {
        return 0
    }
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$x < $x1 || $x > $x2} {
            return 0
        }
    }
    return 1
}

proc supply {bterm} {
    expr {[$bterm getSigType] in {POWER GROUND}}
}

# Signal pins stay within M1..top, and supply pins within M1..supply_top.
proc pin_layer_check {block top supply_top} {
    set bad {}
    set count 0
    foreach bterm [$block getBTerms] {
        set limit [expr {[supply $bterm] ? $supply_top : $top}]
        foreach box [pin_boxes $bterm] {
            incr count
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $limit} {
                lappend bad [plain_name $bterm]
            }
        }
    }
    set bad [lsort -unique $bad]
    item pin_layers [expr {$count > 0 && ![llength $bad]}] \
        "$count pin shapes, [llength $bad] pins outside M1..M$top (supply M1..M$supply_top) [some $bad]"
}

# Inversions between a net and the input port, through buffers and inverters: 0 or 1, or -1 when the net
# is not fed from the port that way.
proc inversions_from {net port} {
    global fed_memo
    if {$net eq "NULL"} {
        return -1
    }
    set key [$net getId]
    if {[info exists fed_memo($key)]} {
        return $fed_memo($key)
    }
    set result -1
    foreach bterm [$net getBTerms] {
        if {[plain_name $bterm] eq $port} {
            set result 0
        }
    }
    if {$result < 0} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set upstream [inversions_from [[$inst findITerm A] getNet] $port]
                if {$upstream >= 0} {
                    set result [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $upstream : $upstream}]
                }
            }
        }
    }
    set fed_memo($key) $result
    return $result
}

# Chain elements reached from a net through buffers, inverters and lockup latches: scan flops at SI, a
# hardened partition's own chains at its scan inputs, and scan-out ports.
proc chain_successors {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [plain_name $bterm]]} {
                lappend found [list port [plain_name $bterm]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
                lappend found [list segment $inst $segment]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
                lappend queue [[$inst findITerm Q] getNet]
            }
        }
    }
    return $found
}

# Each chain runs from scan_in[k] to scan_out[k], and every scan flop and partition chain lies on exactly
# one chain.
proc trace_chains {block scan_flop_count} {
    set chain_count 0
    while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
        incr chain_count
    }
    set on_chain {}
    set segments {}
    set segment_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                    incr segment_count
                }
            }
        }
    }
    set broken {}
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            set next [chain_successors $net]
            if {[llength $next] != 1} {
                lappend broken "$chain:[llength $next]_successors_after_$length"
                break
            }
            lassign [lindex $next 0] kind object segment
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    lappend broken "$chain:ends_at_$object"
                }
                break
            }
            if {$kind eq "segment"} {
                set key "[plain_name $object]/$segment"
                if {[dict exists $segments $key]} {
                    lappend broken "$chain:${key}_twice"
                    break
                }
                dict set segments $key $chain
                incr length
                set net [[$object findITerm "scan_out\[$segment\]"] getNet]
                continue
            }
            if {[dict exists $on_chain [$object getId]]} {
                lappend broken "$chain:[plain_name $object]_twice"
                break
            }
            dict set on_chain [$object getId] $chain
            incr length
            set net [[$object findITerm QN] getNet]
        }
        lappend lengths $length
    }
    set off_chain [expr {$scan_flop_count - [dict size $on_chain]}]
    set segments_off [expr {$segment_count - [dict size $segments]}]
    item chains [expr {$chain_count > 0 && ![llength $broken] && $off_chain == 0 && $segments_off == 0}] \
        "$chain_count chains, lengths {$lengths}, [llength $broken] broken [some $broken],\
         $off_chain scan flops and $segments_off partition chains on no chain"
}

proc partition_checks {block} {
    global die dbu tap_master signal_layers clock_layers lane_west lane_pitch

    # EDGES
    set phy_patterns {rx_clk* rx_rst_n* rx_data* rx_marker* tx_*}
    set south_bad {}
    set north_bad {}
    set south_count 0
    set north_count 0
    foreach bterm [$block getBTerms] {
        if {[supply $bterm]} {
            continue
        }
        set name [plain_name $bterm]
        set phy 0
        foreach pattern $phy_patterns {
            if {[string match $pattern $name]} {
                set phy 1
            }
        }
        if {$phy} {
            incr south_count
            if {![on_edge $bterm south]} {
                lappend south_bad $name
            }
        } else {
            incr north_count
            if {![on_edge $bterm north]} {
                lappend north_bad $name
            }
        }
    }
    item pins_south [expr {$south_count > 0 && ![llength $south_bad]}] \
        "$south_count PHY pins, [llength $south_bad] off the south edge [some $south_bad]"
    item pins_north [expr {$north_count > 0 && ![llength $north_bad]}] \
        "$north_count other pins, [llength $north_bad] off the north edge [some $north_bad]"

    # LANE COLUMNS
    set lane_bad {}
    set lane_count 0
    for {set lane 0} {$lane < 8} {incr lane} {
        set x1 [expr {round(($lane_west + $lane * $lane_pitch) * $dbu)}]
        set x2 [expr {$x1 + round($lane_pitch * $dbu)}]
        set names [list "rx_clk\[$lane\]" "rx_rst_n\[$lane\]"]
        for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
            lappend names "rx_data\[$bit\]"
        }
        for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
            lappend names "rx_marker\[$bit\]"
        }
        foreach name $names {
            set bterm [$block findBTerm $name]
            incr lane_count
            if {$bterm eq "NULL" || ![within_x $bterm $x1 $x2]} {
                lappend lane_bad $name
            }
        }
    }
    item lane_spans [expr {![llength $lane_bad]}] \
        "$lane_count lane pins, [llength $lane_bad] outside their lane's [format %.1f $lane_pitch] um column [some $lane_bad]"

    # LAYERS
    pin_layer_check $block 6 6
    item routing_layers [expr {[layer_range_within $signal_layers 6] && [layer_range_within $clock_layers 6]}] \
        "signal $signal_layers, clock $clock_layers (M1..M6 allowed)"

    # UTILIZATION
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set cell_area 0.0
    set unplaced {}
    set taps 0
    set tap_rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # Fill and decap cells fill rows after routing and are no part of the utilization.
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {![$inst isPlaced]} {
            lappend unplaced [plain_name $inst]
        }
        if {[$master getName] eq $tap_master} {
            incr taps
            dict set tap_rows [[$inst getBBox] yMin] 1
        }
    }
    item placed [expr {![llength $unplaced]}] "[llength [$block getInsts]] instances, [llength $unplaced] unplaced [some $unplaced]"
    set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
    item utilization [expr {$utilization <= 68.0}] \
        [format "%.1f%% (%.0f um2 of cells and taps over %.0f um2 of rows, limit 68%%)" $utilization $cell_area $row_area]

    # TAPS
    set rows_without {}
    foreach row [$block getRows] {
        if {![dict exists $tap_rows [[$row getBBox] yMin]]} {
            lappend rows_without [$row getName]
        }
    }
    item taps [expr {$taps > 0 && ![llength $rows_without]}] \
        "$taps $tap_master, [llength $rows_without] of [llength [$block getRows]] rows without one [some $rows_without]"

    # SCAN FLOPS
    # Only the reset synchronizers' flops may stay plain, since the kit has no scan flop with an
    # asynchronous reset.
    set flops 0
    set scan_flops {}
    set plain {}
    set exempt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF)} $master]} {
            continue
        }
        incr flops
        set name [plain_name $inst]
        if {[string match SDF* $master]} {
            lappend scan_flops $inst
        } elseif {[string match DFFASR* $master] && [string match *rst_sync/stage* $name]} {
            incr exempt
        } else {
            lappend plain $name
        }
    }
    item scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain]}] \
        "$flops flops: [llength $scan_flops] scan, $exempt reset synchronizer, [llength $plain] plain [some $plain]"

    set not_fed {}
    foreach inst $scan_flops {
        if {[inversions_from [[$inst findITerm SE] getNet] scan_en] != 0} {
            lappend not_fed [plain_name $inst]
        }
    }
    item scan_enable [expr {[llength $scan_flops] > 0 && ![llength $not_fed]}] \
        "[llength $not_fed] of [llength $scan_flops] scan flops with SE not buffered from scan_en in its own polarity [some $not_fed]"

    # CHAINS
    trace_chains $block [llength $scan_flops]
}

# PHY STRIP
# Every PHY port of the top reaches its partition pin through a chain of buffers, one of them its own fixed
# strip buffer: port, buffers and pin for an input, pin, buffers and port for an output. Returns the chain
# from the port, and the partition pin, or the reason why there is none.
proc phy_path {bterm} {
    global port_master
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return no_net
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set chain {}
    while 1 {
        set iterms [$net getITerms]
        if {[llength $chain]} {
            set from [[lindex $chain end] findITerm [expr {$input ? "Y" : "A"}]]
            set iterms [lmap iterm $iterms {expr {$iterm eq $from ? [continue] : $iterm}}]
        }
        if {[llength $iterms] != 1 || ([llength $chain] && [llength [$net getBTerms]])} {
            return [llength $iterms]_cells_after_[llength $chain]_buffers
        }
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $port_master} {
            if {![llength $chain]} {
                return port_at_partition_pin
            }
            return [list $chain $iterm]
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne [expr {$input ? "A" : "Y"}]} {
            return port_reaches_[[$inst getMaster] getName]/[[$iterm getMTerm] getName]
        }
        lappend chain $inst
        set net [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
        if {$net eq "NULL"} {
            return buffer_unconnected
        }
    }
}

proc phy_strip_checks {block ports} {
    global die dbu row_height core_bottom_margin phy_strip phy_buffer_rows phy_buffer_master phy_buffer_reach tap_master

    # ROWS
    set strip_bottom [expr {[$die yMin] + round($core_bottom_margin * $dbu)}]
    set strip_top [expr {$strip_bottom + round($phy_buffer_rows * $row_height * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
            dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set tapped {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master && [$inst isPlaced]} {
            set y [[$inst getBBox] yMin]
            if {[dict exists $rows $y]} {
                dict incr tapped $y
            }
        }
    }
    set short {}
    dict for {y span} $rows {
        if {[lindex $span 0] > [$die xMin] || [lindex $span 1] < [$die xMax] - round(0.1 * $dbu)} {
            lappend short [format %.2f [um $y]]:length
        }
        if {![dict exists $tapped $y]} {
            lappend short [format %.2f [um $y]]:no_taps
        }
    }
    item phy_rows [expr {[dict size $rows] == $phy_buffer_rows && ![llength $short]}] \
        [format "%d of %d full-width rows in the strip %.2f..%.2f um, %d taps %s" [dict size $rows] $phy_buffer_rows \
            [um $strip_bottom] [um $strip_top] [tcl::mathop::+ 0 {*}[dict values $tapped]] [some $short]]

    # HALO
    # Between the strip's top rail and a partition, no supply shape may stand on M5 or below, where the PHY
    # wires turn up to the partition pins. One row up from the rail leaves room for the rail's own vias.
    set halo_bottom [expr {$strip_top + round($row_height * $dbu)}]
    set partition_bottom [expr {[$die yMin] + round($phy_strip * $dbu)}]
    set in_halo {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMax] <= $halo_bottom || [$box yMin] >= $partition_bottom} {
                    continue
                }
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set level [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set level [[$box getTechLayer] getRoutingLevel]
                }
                if {$level < 1 || $level > 5} {
                    continue
                }
                dict for {port inst} $ports {
                    set partition [$inst getBBox]
                    if {[$box xMax] > [$partition xMin] && [$box xMin] < [$partition xMax]} {
                        lappend in_halo [format "u_port%d:%.3f,%.3f" $port [um [$box xMin]] [um [$box yMin]]]
                    }
                }
            }
        }
    }
    item phy_halo [expr {![llength $in_halo]}] \
        [format "%d supply shapes on M1..M5 under a partition between %.2f and %.2f um %s" [llength $in_halo] \
            [um $halo_bottom] [um $partition_bottom] [some $in_halo]]

    # PORTS, BUFFERS AND PLACES
    set port_count 0
    set pin_bad {}
    set path_bad {}
    set place_bad {}
    set farthest 0.0
    set masters {}
    foreach bterm [$block getBTerms] {
        set name [plain_name $bterm]
        if {![regexp {^p(\d)_(.+)$} $name -> port pin_name]} {
            continue
        }
        incr port_count
        set path [phy_path $bterm]
        if {[llength $path] != 2} {
            lappend path_bad $name:$path
            continue
        }
        lassign $path chain pin
        if {[plain_name [$pin getInst]] ne "u_port$port" || [[$pin getMTerm] getName] ne $pin_name} {
            lappend path_bad $name:reaches_[plain_name [$pin getInst]]/[[$pin getMTerm] getName]
            continue
        }

        # tx_ready alone may carry hold buffers beside its strip buffer.
        set fixed [lmap inst $chain {expr {[$inst isFixed] ? $inst : [continue]}}]
        if {[llength $fixed] != 1 || ([llength $chain] > 1 && $pin_name ne "tx_ready")} {
            lappend path_bad $name:[llength $chain]_buffers_[llength $fixed]_fixed
            continue
        }
        set buffer [lindex $fixed 0]
        set master [[$buffer getMaster] getName]
        dict incr masters $master
        if {$master ne $phy_buffer_master} {
            lappend path_bad $name:[plain_name $buffer]_$master
        }

        # The port is the partition pin's shape moved down to the die edge, on the same layer.
        set pin_box [$pin getBBox]
        set pin_layer [[[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set boxes [pin_boxes $bterm]
        set pin_ok [expr {[llength $boxes] == 1}]
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $pin_layer || [$box xMin] != [$pin_box xMin] ||
                [$box xMax] != [$pin_box xMax] || [$box yMin] != [$die yMin] || [$box getDY] != [$pin_box getDY]} {
                set pin_ok 0
            }
        }
        if {!$pin_ok} {
            lappend pin_bad $name
        }

        # The buffer stands in the strip, under the partition and near its pin.
        set box [$buffer getBBox]
        set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin_box xMin] + [$pin_box xMax]) / 2.0)}]]
        set farthest [expr {max($farthest, $offset)}]
        set partition [[dict get $ports $port] getBBox]
        if {[$box yMin] < $strip_bottom || [$box yMax] > $strip_top || [$box xMin] < [$partition xMin] ||
            [$box xMax] > [$partition xMax] || $offset > $phy_buffer_reach} {
            lappend place_bad [plain_name $buffer]
        }
    }
    item phy_ports [expr {$port_count > 0 && ![llength $pin_bad]}] \
        "$port_count PHY ports, [llength $pin_bad] not on the south edge in their partition pin's shape and layer [some $pin_bad]"
    item phy_buffers [expr {$port_count > 0 && ![llength $path_bad]}] \
        "[llength $path_bad] PHY ports without exactly one fixed $phy_buffer_master and only buffers to their partition\
         pin, strip buffers {$masters} [some $path_bad]"
    item phy_buffer_places [expr {$port_count > 0 && ![llength $path_bad] && ![llength $place_bad]}] \
        [format "%d PHY buffers outside the strip under their partition or over %.1f um from their pin, %.3f um at most %s" \
            [llength $place_bad] $phy_buffer_reach $farthest [some $place_bad]]
}

proc top_checks {block def_file} {
    global die dbu routing_layers sram_master port_master phy_strip

    # MACROS
    set ports {}
    set srams {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        set master [[$inst getMaster] getName]
        if {$master eq $port_master && [regexp {^u_port(\d)$} $name -> port]} {
            dict set ports $port $inst
        } elseif {$master eq $sram_master && [regexp {^u_bank(\d)/u_sram_([ab])/u_macro$} $name -> bank half]} {
            dict set srams $bank $half $inst
        }
    }

    # PARTITIONS
    set port_bad {}
    set channels {}
    for {set port 0} {$port < 8} {incr port} {
        if {![dict exists $ports $port]} {
            lappend port_bad u_port$port:missing
            continue
        }
        set box [[dict get $ports $port] getBBox]
        if {[$box yMin] != [$die yMin] + round($phy_strip * $dbu)} {
            lappend port_bad u_port$port:at_[um [$box yMin]]
        }
        if {$port > 0 && [dict exists $ports [expr {$port - 1}]]} {
            set channel [um [expr {[$box xMin] - [[[dict get $ports [expr {$port - 1}]] getBBox] xMax]}]]
            lappend channels [format %.3f $channel]
            if {abs($channel - 10.0) > 0.5} {
                lappend port_bad u_port$port:channel_$channel
            }
        }
    }
    item partitions [expr {![llength $port_bad]}] \
        [format "%d partitions %.2f um above the south edge, channels {%s} um (10 +- 0.5) %s" [dict size $ports] \
            $phy_strip $channels [some $port_bad]]

    phy_strip_checks $block $ports

    # PINS BY INTERFACE
    # The middle is the central third of the north edge, each end its outer tenth.
    set width [expr {[$die xMax] - [$die xMin]}]
    set middle_x1 [expr {[$die xMin] + $width / 3}]
    set middle_x2 [expr {[$die xMin] + 2 * $width / 3}]
    set west_x2 [expr {[$die xMin] + $width / 10}]
    set east_x1 [expr {[$die xMax] - $width / 10}]
    # Both clock muxes and the test clock stand at the root in the middle. The scan pins of the chains through
    # partition P (2P and 2P+1) stand within 250 um of the partition, and those of the top's own chains at the
    # west end.
    set groups {
        middle {core_clk core_rst_n test_clk fab_clk ing_* egr0_* egr1_*}
        east   {ahb_* fab_rst_n}
        west   {test_mode scan_en scan_*}
    }
    set scan_reach 250.0
    set bad [dict create middle {} east {} west {} scan {} phy {} other {}]
    set counts [dict create middle 0 east 0 west 0 scan 0 phy 0]
    foreach bterm [$block getBTerms] {
        if {[supply $bterm]} {
            continue
        }
        set name [plain_name $bterm]
        set group other
        dict for {candidate patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set group $candidate
                }
            }
        }
        if {[regexp {^p(\d)_} $name -> port]} {
            set group phy
        }
        if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 16} {
            set group scan
            set port [expr {$chain / 2}]
        }
        if {$group eq "other"} {
            dict lappend bad other $name
            continue
        }
        dict incr counts $group
        switch $group {
            middle {set ok [expr {[on_edge $bterm north] && [within_x $bterm $middle_x1 $middle_x2]}]}
            east {set ok [expr {[on_edge $bterm north] && [within_x $bterm $east_x1 [$die xMax]]}]}
            west {set ok [expr {[on_edge $bterm north] && [within_x $bterm [$die xMin] $west_x2]}]}
            scan {
                set ok 0
                if {[dict exists $ports $port]} {
                    set box [[dict get $ports $port] getBBox]
                    set reach [expr {round($scan_reach * [$block getDbUnitsPerMicron])}]
                    set ok [expr {[on_edge $bterm north] && [within_x $bterm [expr {[$box xMin] - $reach}] \
                        [expr {[$box xMax] + $reach}]]}]
                }
            }
            phy {
                set ok 0
                if {[dict exists $ports $port]} {
                    set box [[dict get $ports $port] getBBox]
                    set ok [expr {[on_edge $bterm south] && [within_x $bterm [$box xMin] [$box xMax]]}]
                }
            }
        }
        if {!$ok} {
            dict lappend bad $group $name
        }
    }
    item pins_middle [expr {[dict get $counts middle] > 0 && ![llength [dict get $bad middle]]}] \
        [format "%d core, ingress and egress pins, %d outside north %.0f..%.0f um %s" [dict get $counts middle] \
            [llength [dict get $bad middle]] [um $middle_x1] [um $middle_x2] [some [dict get $bad middle]]]
    item pins_east [expr {[dict get $counts east] > 0 && ![llength [dict get $bad east]]}] \
        [format "%d AHB and fabric pins, %d outside north %.0f..%.0f um %s" [dict get $counts east] \
            [llength [dict get $bad east]] [um $east_x1] [um [$die xMax]] [some [dict get $bad east]]]
    item pins_west [expr {[dict get $counts west] > 0 && ![llength [dict get $bad west]]}] \
        [format "%d test pins and top chain scan pins, %d outside north %.0f..%.0f um %s" [dict get $counts west] \
            [llength [dict get $bad west]] [um [$die xMin]] [um $west_x2] [some [dict get $bad west]]]
    item pins_scan [expr {[dict get $counts scan] > 0 && ![llength [dict get $bad scan]]}] \
        [format "%d scan pins of partition chains, %d not on the north edge within %.0f um of their partition %s" \
            [dict get $counts scan] [llength [dict get $bad scan]] $scan_reach [some [dict get $bad scan]]]
    item pins_phy [expr {[dict get $counts phy] > 0 && ![llength [dict get $bad phy]]}] \
        "[dict get $counts phy] PHY pins, [llength [dict get $bad phy]] off the south edge under their partition [some [dict get $bad phy]]"
    item pins_other [expr {![llength [dict get $bad other]]}] \
        "[llength [dict get $bad other]] pins of no interface [some [dict get $bad other]]"

    # SRAMS
    set sram_bad {}
    set facing_bad {}
    set orient_bad {}
    set gaps {}
    set sram_count 0
    for {set bank 0} {$bank < 8} {incr bank} {
        foreach half {a b} {
            if {![dict exists $srams $bank $half]} {
                lappend sram_bad u_bank$bank/u_sram_$half:missing
            }
        }
        if {![dict exists $srams $bank a] || ![dict exists $srams $bank b] || ![dict exists $ports $bank]} {
            continue
        }
        set port_box [[dict get $ports $bank] getBBox]
        set pin_side {}
        foreach half {a b} {
            incr sram_count
            set inst [dict get $srams $bank $half]
            set box [$inst getBBox]
            if {[$box xMin] < [$port_box xMin] || [$box xMax] > [$port_box xMax] || [$box yMin] < [$port_box yMax]} {
                lappend sram_bad u_bank$bank/u_sram_$half:not_above_u_port$bank
            }

            # Pin edge: the side of the macro that its signal pins touch.
            set west 0
            set east 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin_box [$iterm getBBox]
                if {[$pin_box xMin] == [$box xMin]} {
                    incr west
                } elseif {[$pin_box xMax] == [$box xMax]} {
                    incr east
                }
            }
            dict set pin_side $half [expr {$west > $east ? "west" : "east"}]

            set read_y [[[$inst findITerm "rd_out\[0\]"] getBBox] yMin]
            set write_y [[[$inst findITerm "wd_in\[0\]"] getBBox] yMin]
            if {$read_y <= $write_y} {
                lappend orient_bad u_bank$bank/u_sram_$half:[$inst getOrient]
            }
        }
        set box_a [[dict get $srams $bank a] getBBox]
        set box_b [[dict get $srams $bank b] getBBox]
        set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
        lappend gaps [format %.2f $gap]
        if {[dict get $pin_side a] ne "east" || [dict get $pin_side b] ne "west" || $gap <= 0 || $gap > 12.0} {
            lappend facing_bad "bank$bank:a_[dict get $pin_side a]_b_[dict get $pin_side b]_gap_$gap"
        }
    }
    item srams [expr {$sram_count == 16 && ![llength $sram_bad]}] \
        "$sram_count SRAMs over their partitions [some $sram_bad]"
    item sram_channels [expr {$sram_count == 16 && ![llength $facing_bad]}] \
        "pin edges face each other, channels {$gaps} um (at most 12) [some $facing_bad]"
    item sram_orientation [expr {$sram_count == 16 && ![llength $orient_bad]}] \
        "[llength $orient_bad] SRAMs with rd_out\[0\] not north of wd_in\[0\] [some $orient_bad]"

    # KEEP-OUTS
    # A macro is kept clear by a halo, a hard placement blockage over it, or rows cut away under it, and
    # no placed cell may overlap it.
    set macros [concat [dict values $ports] [lmap {bank halves} $srams {dict values $halves}]]
    set macros [concat {*}$macros]
    set hard_blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard_blockages [$blockage getBBox]
        }
    }
    set open {}
    set min_clearance {}
    foreach macro $macros {
        set box [$macro getBBox]
        set covered [expr {[$macro getHalo] ne "NULL"}]
        foreach blockage $hard_blockages {
            if {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax] &&
                [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
                set covered 1
            }
        }
        if {$covered} {
            continue
        }
        set clearance {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set dx [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
            set dy [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
            if {$dx < 0 && $dy < 0} {
                lappend open [plain_name $macro]:row_[$row getName]
                set clearance 0
                break
            }
            if {$dy < 0 || $dx < 0} {
                set distance [expr {max($dx, $dy)}]
                if {$clearance eq "" || $distance < $clearance} {
                    set clearance $distance
                }
            }
        }
        set master [[$macro getMaster] getName]
        if {$clearance ne "" && (![dict exists $min_clearance $master] || $clearance < [dict get $min_clearance $master])} {
            dict set min_clearance $master $clearance
        }
    }
    set overlaps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
                [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                lappend overlaps [plain_name $inst]@[plain_name $macro]
            }
        }
    }
    set clearance_text [join [lmap {master value} $min_clearance {format "%s %.2f um" $master [um $value]}] {, }]
    item keepouts [expr {[llength $macros] == 24 && ![llength $open] && ![llength $overlaps]}] \
        "[llength $macros] macros, [llength $open] with rows under them, [llength $overlaps] cells on them,\
         nearest row: $clearance_text [some [concat $open $overlaps]]"

    # CHAINS
    set scan_flop_count 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flop_count
        }
    }
    trace_chains $block $scan_flop_count

    # LAYERS
    pin_layer_check $block 7 9
    item routing_layers [layer_range_within $routing_layers 7] "signal and clock $routing_layers (M1..M7 allowed)"

    # M8 and M9 carry supply only: special wires of supply nets, and no regular wiring, which is read from
    # the DEF text since the database gives no layer per wire segment without decoding.
    set upper_bad {}
    set upper_supply 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] < 8} {
                    continue
                }
                if {[$net getSigType] in {POWER GROUND}} {
                    incr upper_supply
                } else {
                    lappend upper_bad [plain_name $net]
                }
            }
        }
    }
    set handle [open $def_file]
    set in_nets 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^NETS \d+} $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
            set current $name
        } elseif {$in_nets && [regexp {\m(M8|M9)\M} $line]} {
            lappend upper_bad $current
        }
    }
    close $handle
    set upper_bad [lsort -unique $upper_bad]
    item upper_supply_only [expr {![llength $upper_bad]}] \
        "$upper_supply supply shapes on M8/M9, [llength $upper_bad] signal nets there [some $upper_bad]"
}

# RUN
if {[catch {
    source flow/$level/settings.tcl

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    if {$level eq "rob_top"} {
        read_lef $sram_lef
        read_lef $port_lef
    }
    if {![file exists $def_file]} {
        error "no DEF $def_file"
    }
    read_def $def_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design in $def_file"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    puts [format "%s: %s, die %.3f x %.3f um" $level $def_file [um [$die dx]] [um [$die dy]]]

    switch $level {
        rob_port {partition_checks $block}
        rob_top {top_checks $block $def_file}
        default {error "unknown level $level"}
    }
} message]} {
    puts "CHECK floorplan FAIL cannot run: [lindex [split $message \n] 0]"
    exit 2
}
finish
