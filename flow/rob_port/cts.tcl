source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] reports.tcl]

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/scan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# INSERTED BUFFERS
# A new net never takes its driver's name, since a SPEF name map cannot tell the two apart and the
# net is then left without parasitics.
proc insert_buffer {block master name net loads} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    set x 0
    set y 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set iterm
    }
}

# PORT BUFFERS
# Every signal port that meets anything but buffers gets a BUFx2 at its pin, so that the top sees one
# known cell there. Synthesis left about 1,650 ports wired straight to registers or logic. The buffers
# are kept from repair, which otherwise removes those on the reset and scan paths again.
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach pin [$block getBTerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL" || [regexp {^(core_clk|test_clk|rx_clk)} [$pin getName]]} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[$iterm getInst] getMaster}]
    set others [lsearch -all -inline -not -regexp [lmap master $cells {$master getName}] {^BUF}]
    if {![llength $cells] || ![llength $others]} {
        continue
    }
    set name port_[regsub -all {\W+} [$pin getName] _]
    if {[$pin getIoType] eq "INPUT"} {
        set buffer [insert_buffer $block $port_master $name $net [input_pins $net]]
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inner [odb::dbNet_create $block ${name}_inner]
        $driver disconnect
        $driver connect $inner

        # Synthesis drives the copies of one output (tx_marker repeats its code for every lane) from
        # that output's net. Left behind the port buffer, their delay depended on the top's load on
        # another pin, and the timing view took that at its largest load: 650 ps in place of 348 ps
        # for tx_marker[4] to [31] (run 009). They move to the inner net.
        foreach load [input_pins $net] {
            $load disconnect
            $load connect $inner
        }
        set buffer [odb::dbInst_create $block $port_master $name]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$pin getBBox]
    set south [expr {[$box yMin] < [$block getDbUnitsPerMicron] * $port_height / 2}]
    set row [expr {$south ? $core_margin : $core_top - $row_height}]
    $buffer setLocation [$box xMin] [expr {round($row * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
}
puts "port buffers added: $port_buffers"

# LANE TREES
# Each lane's tree is built by hand. The tree builder's lane trees were six levels deep (210 ps at the
# slow corner), and the capture flops missed hold against the PHY's 100 ps minimum by up to 200 ps. The
# lane mux (taken to SLVT) drives a BUFx6f for the ungated registers and a BUFx16f for the clock gates,
# and each gate drives its entry's 36 flops through a BUFx12f, because the gate's own edge is too slow
# for that load. The gated branch is built in LVT here and taken to SLVT after the core tree.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set driver_master [[ord::get_db] findMaster $lane_clock_driver]
set register_master [[ord::get_db] findMaster $lane_register_driver]
set leaf_master [[ord::get_db] findMaster $lane_clock_leaf]
set mux_master [[ord::get_db] findMaster $lane_clock_mux]
set lane_clock_cells {}
set gated_cells {}
for {set lane 0} {$lane < 8} {incr lane} {
    set group [$block findGroup lane$lane]
    set mux [$block findInst u_lane$lane/u_clk_mux/u_mux]
    $mux swapMaster $mux_master
    set mux_net [[$mux findITerm Y] getNet]
    set gates {}
    set registers {}
    foreach iterm [input_pins $mux_net] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    $group addInst [insert_buffer $block $register_master lane${lane}_register_clock $mux_net $registers]
    set driver [insert_buffer $block $driver_master lane${lane}_gate_clock $mux_net $gates]
    $group addInst $driver
    lappend gated_cells $driver
    lappend lane_clock_cells lane${lane}_register_clock lane${lane}_gate_clock
    set entry 0
    foreach iterm $gates {
        set gate [$iterm getInst]
        $gate swapMaster $gate_master
        set gated_net [[$gate findITerm GCLK] getNet]
        set name lane${lane}_entry${entry}_clock
        set leaf [insert_buffer $block $leaf_master $name $gated_net [input_pins $gated_net]]
        $group addInst $leaf
        lappend gated_cells $gate $leaf
        lappend lane_clock_cells $name
        incr entry
    }
}

# PHY WORD GATES
# The framer's eight word-register gates each clock the 32 to 34 flops of one transmit lane. Told to
# build core_clk alone, the tree builder leaves the gated nets unbuffered: an ICGx1 then gave those flops
# a 428 ps edge, and the tree delayed every other register by about 100 ps to meet them (first trial of
# run 014). Each gate becomes the lanes' gate cell with a leaf buffer of its own, as in the lanes.
set word_cells {}
set word_gates [lsort [lmap inst [$block getInsts] {
    if {![string match u_framer* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set inst
}]]
if {[llength $word_gates] != 8} {
    error "expected 8 clock gates in the framer, found [llength $word_gates]"
}
set word 0
foreach gate $word_gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set name word${word}_clock
    insert_buffer $block $leaf_master $name $gated_net [input_pins $gated_net]
    lappend word_cells $name
    incr word
}

# TEST CLOCK
# test_clk reaches the eight lane muxes through one buffer at its pin.
set test_net [[$block findBTerm test_clk] getNet]
set test_buffer [insert_buffer $block $driver_master test_clock $test_net [input_pins $test_net]]
set pin_box [[$block findBTerm test_clk] getBBox]
$test_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$block getDbUnitsPerMicron]}]
$test_buffer setPlacementStatus PLACED
detailed_placement

# The hand-built cells stay as they are through repair.
set_dont_touch [get_cells [concat $lane_clock_cells $word_cells test_clock]]

# SCAN AND PORT WIRING
# The chains' new nets run from the north pins into the lanes, and scan_en reaches every scan flop.
estimate_parasitics -placement
repair_design
puts "lane cells joined after scan repair: [join_lane_groups $block]"
detailed_placement

# CORE TREE
clock_tree_synthesis -clk_nets [get_nets core_clk] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -sink_clustering_max_diameter $clock_cluster_diameter
puts "lane cells joined after the tree: [join_lane_groups $block]"

# LANE GATED BRANCHES
# The gated branches take their SLVT cells only now, because the builder's tree for core_clk changes with
# them. Swapped before scan repair, they gave core_clk 346 tree buffers and 21.5 ps of skew in place of 309
# and 14.7 ps. Swapped between scan repair and the tree, the builder had not finished after 30 minutes.
foreach inst $gated_cells {
    set master [dict get $lane_gated_masters [[$inst getMaster] getName]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}
detailed_placement

# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree has wires, so that its reference register sits at the mean
# arrival that the tree really gives.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage tree

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "lane cells joined after repair: [join_lane_groups $block]"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_design_area

# SAVE
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
