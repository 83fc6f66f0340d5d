source [file join [file dirname [info script]] settings.tcl]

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
read_verilog $build_dir/synth.v
link_design rob_port

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same size and threshold, with its enable on scan_en. Its
# scan input takes its own output until the chains are stitched after a first placement, so that nothing
# floats. The reset synchronizers' asynchronous flops have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# CONSTRAINTS
# Read after the swap, so that every exception names the scan flops.
read_sdc $sdc_file
source $platform/setRC.tcl

# DIE AND ROWS
initialize_floorplan -site $site \
    -die_area [list 0 0 $port_width $port_height] \
    -core_area [list 0 $core_margin $port_width $core_top]
source $platform/openRoad/make_tracks.tcl
set dbu [$block getDbUnitsPerMicron]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# SOUTH PINS
# Lane L's data bits, marker bits, clock and reset sit together over the lane's own column, in lane order.
for {set lane 0} {$lane < 8} {incr lane} {
    set names {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend names "rx_data\[$bit\]"
    }
    for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
        lappend names "rx_marker\[$bit\]"
    }
    lappend names "rx_clk\[$lane\]" "rx_rst_n\[$lane\]"
    set x1 [expr {$lane_west + $lane * $lane_pitch}]
    set x2 [expr {$x1 + $lane_pitch}]
    set_io_pin_constraint -pin_names $names -region bottom:$x1-$x2
}

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set_io_pin_constraint -pin_names [ports_matching $block {tx_*}] -region bottom:[join $transmit_span -]

# NORTH PINS
set_io_pin_constraint -pin_names [ports_matching $block {scan_* test_*}] -region top:[join $scan_span -]
set_io_pin_constraint -pin_names [ports_matching $block {cfg_* sts_* rx_next_seq* wr_valid wr_seq* wr_pop core_rst}] \
    -region top:[join $control_span -]
set write_low {}
set write_high {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend write_low "wr_data\[$bit\]"
    lappend write_high "wr_data\[[expr {$bit + 256}]\]"
}
set_io_pin_constraint -pin_names $write_low -region top:[join $write_low_span -]
set_io_pin_constraint -pin_names $write_high -region top:[join $write_high_span -]
set_io_pin_constraint -pin_names [ports_matching $block {txf_*}] -region top:[join $transmit_flit_span -]

# core_clk at the middle of the north edge, where the top's clock tap for this column lands.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$port_width / 2}] $port_height] -force_to_die_boundary

place_pins -ver_layers $pin_layers -hor_layers M4

# PLACEMENT GUIDANCE
# Each unit's cells start spread over the area that the data flow gives it, and global placement goes on
# from there. Cells of no unit start spread over the whole core.
proc seed_cells {block name insts box} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x1 y1 x2 y2
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set x [expr {$x1 + rand() * ($x2 - $x1 - [$master getWidth] / double($dbu))}]
        set y [expr {$y1 + rand() * ($y2 - $y1 - [$master getHeight] / double($dbu))}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    set density [expr {$area / ($x2 - $x1) / ($y2 - $y1)}]
    return [format "%-10s %6d cells %8.1f um2  box %6.1f %5.1f %6.1f %5.1f  density %.2f" \
        $name [llength $insts] $area $x1 $y1 $x2 $y2 $density]
}

proc insts_of {patterns} {
    lmap cell [get_cells $patterns] {sta::sta_to_db_inst $cell}
}

expr {srand(1)}
set guidance {}
set core_box [list 0 $core_margin $port_width $core_top]
set free_cells {}
foreach inst [insts_of *] {
    if {[$inst isFixed] || [regexp {^u_\w+\\?/} [$inst getName]]} {
        continue
    }
    lappend free_cells $inst
}
lappend guidance [seed_cells $block glue $free_cells $core_box]

# LANE READ MUXES
# Synthesis moved the first levels of each lane's read mux into u_deskew. Left there, every one of the
# lane's 576 entry outputs crosses the top of the lane region, and global routing overflowed along it. A
# deskew gate with two or more inputs from one lane and none from another goes into that lane instead.
set read_mux {}
foreach inst [insts_of u_deskew/*] {
    if {[$inst isFixed] || [string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set lanes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        if {[regexp {^u_lane(\d)} [[[$net getFirstOutput] getInst] getName] -> lane]} {
            lappend lanes $lane
        }
    }
    if {[llength $lanes] >= 2 && [llength [lsort -unique $lanes]] == 1} {
        dict lappend read_mux [lindex $lanes 0] $inst
    }
}

for {set lane 0} {$lane < 8} {incr lane} {
    set x1 [expr {$lane_west + $lane * $lane_pitch}]
    set box [list $x1 $core_margin [expr {$x1 + $lane_pitch}] $lane_top]
    set lane_cells [concat [insts_of u_lane$lane/*] [dict get $read_mux $lane]]
    lappend guidance [seed_cells $block lane$lane $lane_cells $box]

    # The lanes are also held in inclusive regions over their columns, which the placer treats as fences.
    # Clock and repair buffers added later join no group and are legalized outside, so each stage that
    # adds cells to a lane net must put them into that lane's group before detailed placement.
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst $lane_cells {
        $group addInst $inst
    }
}
set deskew_cells [lmap inst [insts_of u_deskew/*] {
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    set inst
}]
lappend guidance [seed_cells $block deskew $deskew_cells $deskew_box]
lappend guidance [seed_cells $block check [insts_of {u_check/* u_wrq/*}] $check_box]
lappend guidance [seed_cells $block txq [insts_of u_txq/*] $transmit_queue_box]
lappend guidance [seed_cells $block framer [insts_of u_framer/*] $framer_box]

# REPORT
set report [open $reports_dir/floorplan.rpt w]
puts $report "partition $port_width x $port_height um"
puts $report "scan flops swapped: $swapped"
puts $report [join $guidance \n]
close $report
report_design_area

# SAVE
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
