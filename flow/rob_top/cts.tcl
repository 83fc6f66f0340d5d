source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] reports.tcl]

# SETTINGS
# The top may spend 60 ps of skew at its own registers. The tree builder holds back about 70 ps of any
# limit for legalizing and routing (CTS-0911), so 40 ps only keeps it balancing as hard as it can. Sink
# clusters of 30 um took the tree from 24 levels to 16 and the insertion from 770 to 630 ps against
# 15 um clusters. Clock wires are estimated from the extraction rules, as all wires are (settings).
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 40
set clock_sink_slew 55
set clock_cluster_size 30
set clock_cluster_diameter 30
set clock_layers M5-M7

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
estimates_from_rules $extraction_rules
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Setup repair works on every failing end. Holding the worst ends aside served while the partition's
# view gave its transmit outputs a spurious late arc (run 009). Once the chain links were exempt, it held
# aside the replicator and gather wires at -153 ps after routing, 451 ends in all, where the rows are
# 88% free (run 012). Repair may pay 20% of area for 1% of period, against 1.2% by default, for that room.
repair_every_end 20

# The transmit and receive data nets, on both sides of their fixed strip buffers, are kept as they are.
# Without the strip, hold repair put buffers on 958 transmit outputs, in the rows north of the
# partitions, with wires up over partitions 0 to 3 on M7 and back, which crowded the die edge. The eight
# tx_ready inputs are left to repair, since they missed hold by 18 ps with nothing to delay them (run
# 009). Repair delays them only as far as setup allows, which at the slow corner is not far (run 012).
set_dont_touch [get_nets $phy_kept_nets]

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

# TREES
# Core and fabric trees from the mux outputs. The partitions' core_clk pins are balanced with their
# own insertion from the timing view, so that their flops and the top's are clocked together.
# The tree is built without regard to the data paths. Built for timing, it spent skew on purpose and
# clocked the east half 60 ps after the west, which the port budgets and the hierarchy cannot take.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_sink_slew $clock_sink_slew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -no_timing

# LANE CLOCKS
# Each lane clock reaches its partition pin through a strip buffer of the same cell as its data's. The
# tree builder still adds a buffer of its own, in rows 70 um north, and that late clock would cost the
# capture flops their 70 ps of hold. Such buffers are taken out again, on both sides of the strip buffer.
set lane_buffers 0
foreach pin [$block getBTerms] {
    if {![string match {p[0-7]_rx_clk*} [$pin getName]]} {
        continue
    }
    set nets [list [$pin getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
                continue
            }
            set output_net [[$buffer findITerm Y] getNet]
            if {[$buffer isDoNotTouch]} {
                lappend nets $output_net
                continue
            }
            set loads [lmap load [$output_net getITerms] {
                if {[$load getInst] eq $buffer} {
                    continue
                }
                set load
            }]
            odb::dbInst_destroy $buffer

            # A strip buffer behind the removed one is released for the move of its input and kept again.
            foreach load $loads {
                set kept [[$load getInst] isDoNotTouch]
                [$load getInst] setDoNotTouch 0
                $load disconnect
                $load connect $net
                [$load getInst] setDoNotTouch $kept
            }
            odb::dbNet_destroy $output_net
            lappend nets $net
            incr lane_buffers
        }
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

# With the SRAMs on it, the tree is evened out once more.
estimate_parasitics -placement
clock_tree_repair -max_skew $clock_max_skew -no_timing -rounds 4

# GATES ON THE STREAM ENABLES
# The replicator's slot gates and the egress head gates take enables that depend on ing_tvalid and the
# egress ready inputs, and these missed setup by 57 ps after routing (run 020). Each gate becomes the
# low-threshold ICG, whose enable setup is about 30 ps shorter. Each gate also gets one buffer ahead of
# its clock pin, and a second where the tree clocks its flops a buffer's delay before the mean of the
# top's registers. After the ECO stage of run 024 the head gate enables missed by 18.6 ps and the slot
# flops' inputs by 11.3 ps, while paths out of these flops had 26 to 71 ps in hand, so the gates and
# their flops are clocked about one buffer later. The buffers take plain
# names, since a net named after an escaped gate name came out of sign-off's extraction as a SPEF line
# that its reader refused.
set fast_gate [$db findMaster ICGx1_ASAP7_75t_SL]
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 22.0
set stream_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [regexp {^u_replicator\W+g_slot_gate|^u_egress\d\W+(g_head_data|u_head_gate)} [$inst getName]]} {
        lappend stream_gates $inst
    }
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[string match *ASAP7* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set delayed {}
foreach gate $stream_gates {
    $gate swapMaster $fast_gate
    set frontier [list [[$gate findITerm GCLK] getNet]]
    set flops {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match BUF* [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm Y] getNet]
                } else {
                    lappend flops [get_pins [$load getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set frontier $next
    }
    set sum 0.0
    foreach pin $flops {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set early [expr {$register_mean - $sum / [llength $flops]}]
    set count [expr {max(1, min(2, int(floor($early / $delay_step + 0.25)) + 1))}]
    set name [$gate getName]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/CLK] \
            -buffer_name stream_gate_delay -net_name stream_gate_delay
    }
    dict set delayed $name [list [format %.1f $early] $count]
}
set report [open $reports_dir/stream_gates.rpt w]
puts $report [format "register mean %.1f ps at the slow corner" $register_mean]
dict for {name entry} $delayed {
    puts $report [format "%-60s flops early by %6s ps, delay buffers %d" $name {*}$entry]
}
close $report
puts "stream gates: [dict size $delayed], delay buffers: [tcl::mathop::+ {*}[lmap entry [dict values $delayed] {lindex $entry 1}]]"
detailed_placement

# FABRIC TREE DELAY
# In shift mode both muxes pass test_clk, and the fabric tree ended about 200 ps before the core tree.
# The AHB bridge then missed hold into the register block by up to 140 ps and at its outputs by 65 ps at
# the fast corner, and the hold buffers for that cost up to 600 ps at the slow corner on functional paths
# (run 028). Buffers between the fabric mux and its tree bring the fabric registers' mean arrival to within
# half a buffer of the core registers'. In functional mode the fabric clock is asynchronous to the core
# clock, and its port budgets follow its own tree.
set fabric_mux_net [[[$block findInst {u_fab_clk_mux\/u_mux}] findITerm Y] getNet]
set fabric_delay_cell BUFx4_ASAP7_75t_L
proc fabric_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks fab_clk] -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
estimate_parasitics -placement
set fabric_before [fabric_mean]
set fabric_buffers 0
set fabric_step 0.0
while {$fabric_buffers < 16} {
    set gap [expr {$register_mean - [fabric_mean]}]
    if {$gap < max(10.0, $fabric_step / 2)} {
        break
    }
    set loads [lmap iterm [$fabric_mux_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set mean [fabric_mean]
    insert_buffer -buffer_cell $fabric_delay_cell -load_pins $loads -buffer_name fabric_clock_delay \
        -net_name fabric_clock_delay
    incr fabric_buffers
    estimate_parasitics -placement
    set fabric_step [expr {[fabric_mean] - $mean}]
}
puts [format "fabric tree: mean %.1f ps, %d delay buffers, mean %.1f ps against the core registers' %.1f ps" \
    $fabric_before $fabric_buffers [fabric_mean] $register_mean]
detailed_placement

# SCAN ORDER BY LEAF
# Stitched by place alone, one scan hop in four crossed between clock leaves, and hold repair put 12,500
# buffers on the scan inputs.
foreach index {16 17 18 19 20 21 22 23} {
    lassign [restitch_by_leaf $block $index] flops leaves
    puts "chain $index: $flops flops on $leaves clock leaves"
}
puts "scan buffers removed: [remove_unloaded_buffers $block]"
detailed_placement

# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree has wires, so that the port budgets count from the mean arrival
# that the tree really gives.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage tree
report_arrivals $reports_dir/tree_timing.rpt {core_clk fab_clk}

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_phy_ports cts
report_arrivals $reports_dir/cts_timing.rpt {core_clk fab_clk}
report_clock_skew -include_internal_latency -digits 1 >> $reports_dir/cts_timing.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports_dir/cts_timing.rpt

# SAVE
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
