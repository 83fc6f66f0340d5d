source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# SETTINGS
# The top may spend 60 ps of skew at its own registers. The tree builder holds back about 70 ps of any
# limit for legalizing and routing (CTS-0911), so 40 ps only keeps it balancing as hard as it can. Sink
# clusters of 30 um took the tree from 24 levels to 16 and the insertion from 770 to 630 ps against
# 15 um clusters. The platform's clock wire estimate (51 ohm/um) is about three times that of M5, which
# the trees run on.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 40
set clock_sink_slew 55
set clock_cluster_size 30
set clock_cluster_diameter 30
set clock_layers M5-M7
set clock_wire_layer M5

# Groups of registers are padded with BUFx16f, about 22 ps each at the slow corner, until their mean
# arrival is within half a buffer of the latest group's. A partition's core_clk pin counts with the
# middle of the slow view's clock tree paths, 150 to 177 ps for an edge of 20 to 40 ps at the pin.
set pad_buffer BUFx16f_ASAP7_75t_L
set pad_delay 22
set balance_rounds 10
set port_clock_insertion 164
set wide_gate_fanout 100
set clock_fences {east_end}

# An SRAM clock pin loads 25 fF, so an SRAM pair weighs about four times the flops of a leaf.
# Its buffer is a BUFx16f, since one of the leaf's own size clocked the SRAMs 43 ps after the registers.
set sram_clock_buffer BUFx16f_ASAP7_75t_L

# The SRAM inputs need about 50 ps of hold at both corners, which the fast corner's repair covers. Hold
# keeps 10 ps in hand for the difference between the estimates and extraction.
set setup_margin 0
set hold_margin 10

# READ
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/scan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Setup repair works on every failing end. Holding the worst ends aside served while the partition's
# view gave its transmit outputs a spurious late arc (run 009). Once the chain links were exempt, it held
# aside the replicator and gather wires at -153 ps after routing, 451 ends in all, where the rows are
# 88% free (run 012). Repair may pay 20% of area for 1% of period, against 1.2% by default, for that room.
repair_every_end 20

# The PHY pins lie on the partition pins at the die edge, and the top has no rows within 70 um of them.
# Hold repair put buffers on 958 transmit outputs, in the rows north of the partitions, with wires up
# over partitions 0 to 3 on M7 and back, which crowded the die edge. Those nets are kept as they are.
# The eight tx_ready inputs are left to repair, since they missed hold by 18 ps with nothing to delay
# them (run 009). Repair delays them only as far as setup allows, which at the slow corner is not far
# (run 012).
set_dont_touch [get_nets {p*_tx_data[*] p*_tx_marker[*] p*_tx_valid p*_rx_data[*] p*_rx_marker[*]}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CLOCK ROOTS
# Each clock mux moves to its clock pin on the north edge, so that the tree starts there and the test
# clock reaches the mux over a repaired signal net.
foreach {mux pin} {{u_core_clk_mux\/u_mux} core_clk {u_fab_clk_mux\/u_mux} fab_clk} {
    set box [[$block findBTerm $pin] getBBox]
    set row_y [expr {round(($die_height - $core_top_margin - 2 * $row_height) * $dbu)}]
    [$block findInst $mux] setLocation [$box xMin] $row_y
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the 16 macros on a macro tree of their own, which clocks them well before
# the registers that launch their inputs and capture their outputs. They are taken off the clock net
# here and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set iterm [$inst findITerm clk]
        dict set sram_clock_pins [$inst getName] [$iterm getNet]
        $iterm disconnect
    }
}

# CORE TRUNK
# Each trunk cell drives a net of the trunk's rule, kept to M6 and M7, but for the roots of the trees
# below, whose rule and layers would pass to every net of their trees. A cell that stands in a fence
# joins it, since the legalizer otherwise moves it out (tap 7 by 42 um into the register block's fence).
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
set trunk_cells {}
set trunk_nets {}
proc trunk_net {net} {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $::trunk_layers [get_nets [$net getName]]
    lappend ::trunk_nets [$net getName]
}

proc trunk_cell {name master input x y {rule 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $cell
            }
        }
    }
    if {$rule} {
        trunk_net $output
    } else {
        $output setSigType CLOCK
    }
    lappend ::trunk_cells $name
    return $output
}

set mux [$block findInst {u_core_clk_mux\/u_mux}]
set root_net [[$mux findITerm Y] getNet]
set sinks [lmap iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    $iterm disconnect
    set iterm
}]
trunk_net $root_net
lassign [$mux getLocation] mux_x mux_y
set root_x [expr {$mux_x / double($dbu) + 2}]
set root_y [expr {$mux_y / double($dbu)}]
set root_out [trunk_cell clock_root $trunk_buffer $root_net $root_x $root_y]

# Taps stand over the partitions' core_clk pins, which lie at the middle of each partition's north edge.
set tap_x {}
for {set port 0} {$port < 8} {incr port} {
    set box [[[$block findInst u_port$port] findITerm core_clk] getBBox]
    lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set center [expr {([lindex $tap_x 3] + [lindex $tap_x 4]) / 2}]

# Each half: centre to the half point in two runs, the half point to each quarter point, each quarter
# point to its two taps. Every branch starts with a buffer of its own at the node.
set tap_nets {}
foreach side {west east} columns {{0 1 2 3} {4 5 6 7}} {
    set half [expr {([lindex $tap_x [lindex $columns 1]] + [lindex $tap_x [lindex $columns 2]]) / 2}]
    set first [trunk_cell clock_${side}_1 $trunk_buffer $root_out $center $trunk_y]
    set second [trunk_cell clock_${side}_2 $trunk_buffer $first [expr {($center + $half) / 2}] $trunk_y]
    foreach pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
        lassign $pair left right
        set quarter [expr {([lindex $tap_x $left] + [lindex $tap_x $right]) / 2}]
        set branch [trunk_cell clock_${side}_3_$left $trunk_buffer $second $half $trunk_y]
        foreach column $pair {
            set leaf [trunk_cell clock_${side}_4_$column $trunk_buffer $branch $quarter $trunk_y]
            dict set tap_nets $column [trunk_cell clock_tap$column $trunk_buffer $leaf [lindex $tap_x $column] $trunk_y]
        }
    }
}

# SINKS TO TAPS
# Each partition's core_clk and test_clk pins hang on its tap. The top's registers and latches of a
# column hang on a column buffer beside the tap, those of the middle block and its clock gates on feeds
# beside the root buffer. A fence's registers get a buffer of their own beside the nearest tap, since
# the tree builder's cells stay outside the fence and, mixed with the column, the register block's
# counters came 50 ps after the rest of column 7.
set column_nets {}
for {set column 0} {$column < 8} {incr column} {
    set tap [[[dict get $tap_nets $column] getFirstOutput] getInst]
    lassign [$tap getLocation] x y
    dict set column_nets $column [trunk_cell clock_column$column $trunk_buffer [dict get $tap_nets $column] \
        [expr {$x / double($dbu) + 2}] [expr {$y / double($dbu)}] 0]
}
foreach fence $clock_fences {
    set region [$block findRegion $fence]
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set column 0
    for {set other 1} {$other < 8} {incr other} {
        if {abs($x - [lindex $tap_x $other]) < abs($x - [lindex $tap_x $column])} {
            set column $other
        }
    }
    set tap [[[dict get $tap_nets $column] getFirstOutput] getInst]
    lassign [$tap getLocation] tap_left tap_bottom
    dict set column_nets $fence [trunk_cell clock_$fence $trunk_buffer [dict get $tap_nets $column] \
        [expr {$tap_left / double($dbu) + 4}] [expr {[$box yMin] / double($dbu) + 2 * $row_height}] 0]
}
set middle_pattern "^([join $middle_names |])\\\\?/"
set middle_sinks {}
set gate_groups {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $port_master} {
        regexp {^u_port(\d)$} [$inst getName] -> column
        $iterm connect [dict get $tap_nets $column]
        continue
    }
    if {[regexp $middle_pattern [$inst getName]]} {
        if {[string match ICG* $master]} {
            set wide [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $wide_gate_fanout}]
            dict lappend gate_groups [expr {$wide ? "store" : "other"}] $iterm
        } else {
            lappend middle_sinks $iterm
        }
        continue
    }
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] in $clock_fences} {
        $iterm connect [dict get $column_nets [[$inst getGroup] getName]]
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set column 0
    for {set other 1} {$other < 8} {incr other} {
        if {abs($x - [lindex $tap_x $other]) < abs($x - [lindex $tap_x $column])} {
            set column $other
        }
    }
    $iterm connect [dict get $column_nets $column]
}

set middle_net [trunk_cell clock_middle $trunk_buffer $root_out [expr {$root_x + 2}] $root_y 0]
foreach iterm $middle_sinks {
    $iterm connect $middle_net
}
set gate_feeds {}
set gate_feed_pins {}
dict for {kind group} $gate_groups {
    set feed [trunk_cell clock_${kind}_gates $trunk_buffer $root_out [expr {$root_x + 4}] $root_y 0]
    foreach iterm $group {
        $iterm connect $feed
    }
    set index [llength $gate_feeds]
    lappend gate_feeds $feed
    lappend gate_feed_pins {*}[lmap iterm $group {list $index $iterm}]
    puts "$kind gates: [llength $group]"
}
puts "middle block sinks: [llength $middle_sinks]"
detailed_placement

# TREES
# The tree builder builds below the column buffers, the middle feed, the gate feeds and the gates, and
# the fabric tree from its mux. The trees are built without regard to the data paths. Built for timing,
# the single tree of run 005 spent skew on purpose and clocked the east half 60 ps after the west.
set gated_nets [lmap pair $gate_feed_pins {[[[lindex $pair 1] getInst] findITerm GCLK] getNet}]
set fabric_net [[[$block findInst {u_fab_clk_mux\/u_mux}] findITerm Y] getNet]
set tree_nets [lmap net [concat [dict values $column_nets] $middle_net $gate_feeds $gated_nets $fabric_net] {
    $net getName
}]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -no_timing

# LANE CLOCKS
# Each lane clock pin lies on its partition pin, and the receive data reach the partition with no top
# cell between. The tree builder still gives each lane clock a buffer, whose rows lie 70 um north, and
# that late clock would cost the capture flops its 70 ps of hold. The buffers are taken out again.
set lane_buffers 0
foreach pin [$block getBTerms] {
    if {![string match {p[0-7]_rx_clk*} [$pin getName]]} {
        continue
    }
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set output_net [[$buffer findITerm Y] getNet]
        set loads [lmap load [$output_net getITerms] {
            if {[$load getInst] eq $buffer} {
                continue
            }
            set load
        }]
        odb::dbInst_destroy $buffer
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        odb::dbNet_destroy $output_net
        incr lane_buffers
    }
}
puts "lane clock buffers removed: $lane_buffers"
detailed_placement

# Each SRAM pair is clocked from a sibling of the leaf buffer that clocks its bank's request register,
# driven from the same net and standing between the two clock pins.
foreach bank [lsort -unique [lmap name [dict keys $sram_clock_pins] {regexp -inline {^u_bank\d} $name}]] {
    set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
        expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : ""}
    }] "^${bank}\\\\?/req_"]
    if {![llength $flops]} {
        error "no request register found in $bank"
    }
    set leaf_net [[[$block findInst [lindex $flops 0]] findITerm CLK] getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${bank}_sram_clock]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block ${bank}_sram_clock_out]
    [$copy findITerm Y] connect $net
    set x 0
    set y 0
    set pins [lsearch -all -inline -glob [dict keys $sram_clock_pins] "${bank}*"]
    foreach name $pins {
        set iterm [[$block findInst $name] findITerm clk]
        $iterm connect $net
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $copy setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    puts "$bank: [llength $pins] SRAM clock pins beside [$leaf getName]"
}
detailed_placement

# FENCED LEAVES
# A tree buffer is not in the fence of the registers it clocks, so the placer keeps it outside and its
# wires into the register block are long. Buffers whose loads all lie in one fence join it and move to
# the middle of their loads, since a buffer taken in from outside stays at the fence's edge (a leaf
# 66 um below its 18 counters gave them a 180 ps edge in run 016).
set fenced 0
set moved 1
while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match clkbuf* [$inst getName]]} {
            continue
        }
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$iterm getInst] eq $inst ? [continue] : [$iterm getInst]}
        }]
        set groups [lsort -unique [lmap load $loads {
            expr {[$load getGroup] eq "NULL" ? "none" : [[$load getGroup] getName]}
        }]]
        if {[llength $groups] != 1 || $groups ni $clock_fences} {
            continue
        }
        [$block findGroup $groups] addInst $inst
        set x 0
        set y 0
        foreach load $loads {
            lassign [$load getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        incr fenced
        incr moved
    }
}
puts "tree buffers moved into fences: $fenced"
detailed_placement

# With the SRAMs on it, the tree is evened out once more.
set_dont_touch [get_cells $trunk_cells]
estimate_parasitics -placement
clock_tree_repair -max_skew $clock_max_skew -no_timing -rounds 4

# GROUP BALANCE
# The tree builder balances each column, the middle feed, each gate feed and each gate on its own, and
# their trees differ in depth with their loads. Buffers go ahead of the early ones until the mean arrival
# of their registers is within half a buffer of the latest group's, the aim, which is fixed in the first
# round: ahead of a column buffer, of the middle feed, of a gate feed for its latest gate, and of a gate
# for the rest. A partition counts with its own insertion, and its buffers stand at its tap, ahead of the
# wire to its pins, one a round.
proc clock_registers {net through_gates} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DLL)} $master]} {
            lappend found $inst
            continue
        }
        if {![regexp {^(BUF|INV|HB)} $master] && !($through_gates && [string match ICG* $master])} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend found {*}[clock_registers [$pin getNet] $through_gates]
            }
        }
    }
    return $found
}

proc mean_arrivals {block groups} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e20} {
            dict set arrivals [$block findInst [get_full_name [get_cells -of_objects $pin]]] $arrival
        }
    }
    lmap group $groups {
        set values [lmap inst $group {expr {[dict exists $arrivals $inst] ? [dict get $arrivals $inst] : [continue]}}]
        expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
    }
}

proc pad_ahead {iterms count master x y {rule 0}} {
    for {set pad 0} {$pad < $count} {incr pad} {
        set net [trunk_cell clock_pad[incr ::pad_count] $master [[lindex $iterms 0] getNet] $x $y $rule]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
    }
    return $count
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pads_for {aim mean} {
    expr {max(0, int(($aim - $mean) / $::pad_delay + 0.5))}
}

unset_dont_touch [get_cells $trunk_cells]
set ::pad_count 0
set column_pins [lmap net [dict values $column_nets] {[[$net getFirstOutput] getInst] findITerm A}]
set column_registers [lmap net [dict values $column_nets] {clock_registers $net 0}]
set middle_pin [[[$middle_net getFirstOutput] getInst] findITerm A]
set middle_registers [clock_registers $middle_net 0]
set feed_pins [lmap net $gate_feeds {[[$net getFirstOutput] getInst] findITerm A}]
set gate_feed_index [lmap pair $gate_feed_pins {lindex $pair 0}]
set gate_pins [lmap pair $gate_feed_pins {lindex $pair 1}]
set gate_registers [lmap iterm $gate_pins {clock_registers [[[$iterm getInst] findITerm GCLK] getNet] 1}]
set port_pins {}
for {set port 0} {$port < 8} {incr port} {
    set inst [$block findInst u_port$port]
    lappend port_pins [list [$inst findITerm core_clk] [$inst findITerm test_clk]]
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set column_means [mean_arrivals $block $column_registers]
    set middle_mean [lindex [mean_arrivals $block [list $middle_registers]] 0]
    set gate_means [mean_arrivals $block $gate_registers]
    set port_means [lmap port {0 1 2 3 4 5 6 7} {
        expr {[get_property [get_pins u_port$port/core_clk] arrival_max_rise] + $port_clock_insertion}
    }]
    if {$round == 0} {
        set aim [tcl::mathfunc::max {*}$column_means $middle_mean {*}$gate_means {*}$port_means]
    }
    puts [format "balance round %d: aim %.1f, columns %s, middle %.1f, gates %.1f to %.1f, partitions %s ps" \
        $round $aim [lmap mean $column_means {format %.1f $mean}] $middle_mean \
        [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means] \
        [lmap mean $port_means {format %.1f $mean}]]
    set padded 0
    foreach pin $column_pins mean $column_means {
        incr padded [pad_ahead [list $pin] [pads_for $aim $mean] $pad_buffer {*}[pin_place $pin]]
    }
    incr padded [pad_ahead [list $middle_pin] [pads_for $aim $middle_mean] $pad_buffer {*}[pin_place $middle_pin]]
    foreach pins $port_pins mean $port_means column [dict keys $tap_nets] {
        set tap [[[dict get $tap_nets $column] getFirstOutput] getInst]
        incr padded [pad_ahead $pins [expr {min(1, [pads_for $aim $mean])}] $pad_buffer {*}[pin_place [$tap findITerm Y]] 1]
    }
    set feed_padded 0
    foreach pin $feed_pins index [lsort -unique -integer $gate_feed_index] {
        set means [lmap mean $gate_means feed $gate_feed_index {expr {$feed == $index ? $mean : [continue]}}]
        incr feed_padded [pad_ahead [list $pin] [pads_for $aim [tcl::mathfunc::max {*}$means]] $pad_buffer {*}[pin_place $pin]]
    }
    if {!$feed_padded} {
        foreach pin $gate_pins mean $gate_means {
            incr padded [pad_ahead [list $pin] [expr {$mean > 0 ? [pads_for $aim $mean] : 0}] $pad_buffer {*}[pin_place $pin]]
        }
    }
    if {!$padded && !$feed_padded} {
        break
    }
}
puts "balance buffers: $::pad_count"
detailed_placement
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# TRUNK ROUTES
# The global router left 161 of the 197 um of a 187.5 um stage on M4 and M2, at the least width, where
# M6 was crowded above the SRAMs, and the stage took 126 to 222 ps on its estimates. A net with a
# length bound goes first and gives way last, so each trunk net is held to 1.2 times its pins' span.
foreach name $trunk_nets {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set_net_routing -layers $trunk_layers -max_length [expr {1.2 * $span + 10}] [get_nets $name]
}

# SCAN ORDER BY LEAF
# Stitched by place alone, one scan hop in four crossed between clock leaves, and hold repair put 12,500
# buffers on the scan inputs.
foreach index {16 17 18 19 20 21 22 23} {
    lassign [restitch_by_leaf $block $index] flops leaves
    puts "chain $index: $flops flops on $leaves clock leaves"
}
puts "scan buffers removed: [remove_unloaded_buffers $block]"
detailed_placement

# TRUNK REPORT
# Late arrival at each trunk cell's output and its stage delay from the cell that drives it, the
# partition pins and the registers' mean at each corner, in ps.
proc corner_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first "(core_clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

proc report_trunk {file stage cells} {
    set block [ord::get_db_block]
    set out [open $file a]
    puts $out "$stage stage"
    foreach corner {slow fast} {
        puts $out [format "%s corner, registers' mean %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
        foreach name $cells {
            set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
            set from [corner_arrival [get_pins [get_full_name [get_cells [[$driver getInst] getName]]]/[[$driver getMTerm] getName]] $corner]
            set to [corner_arrival [get_pins $name/Y] $corner]
            puts $out [format "  %-22s %7.1f  stage %6.1f" $name $to [expr {$to - $from}]]
        }
        for {set port 0} {$port < 8} {incr port} {
            puts $out [format "  u_port%d/core_clk       %7.1f" $port [corner_arrival [get_pins u_port$port/core_clk] $corner]]
        }
    }
    close $out
}

# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree has wires, so that the port budgets count from the mean arrival
# that the tree really gives.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage tree
report_arrivals $reports_dir/tree_timing.rpt {core_clk fab_clk}
file delete $reports_dir/trunk.rpt
report_trunk $reports_dir/trunk.rpt tree $trunk_cells

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_arrivals $reports_dir/cts_timing.rpt {core_clk fab_clk}
report_trunk $reports_dir/trunk.rpt cts $trunk_cells
report_clock_skew -include_internal_latency -digits 1 >> $reports_dir/cts_timing.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports_dir/cts_timing.rpt

# SAVE
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
