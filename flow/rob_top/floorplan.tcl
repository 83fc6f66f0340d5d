source [file join [file dirname [info script]] settings.tcl]

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_lef $port_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $sram_lib
read_liberty $port_slow_lib
read_verilog $build_dir/synth.v
link_design rob_top

# DIE AND ROWS
set core_width [expr {floor($die_width / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - $core_top_margin - $core_bottom_margin) / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom_margin $core_width [expr {$core_bottom_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
# Port 0 is at the west end. Each partition stands on the PHY strip over its own PHY.
set port_left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_master} {
        continue
    }
    if {![regexp {^u_port(\d)$} [$inst getName] -> port]} {
        error "unexpected partition instance [$inst getName]"
    }
    set x [expr {round([lindex $port_x $port] / $port_grid) * $port_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $phy_strip] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set port_left $port $x
}
if {[dict size $port_left] != 8} {
    error "found [dict size $port_left] partitions, expected 8"
}

# SRAMS
# Macro A (flit bits 255:0) stands west of the bank channel and macro B east of it. A is turned by 180
# degrees and B mirrored about the x axis, so that both pin edges face the channel with rd_out at the
# north end, toward the gather buses, and wd_in at the south end, toward the partition.
set sram_y [expr {$phy_strip + $port_height + $sram_gap}]
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {^u_bank(\d)\W+u_sram_([ab])\W+u_macro$} [$inst getName] -> bank half]} {
        error "unexpected SRAM instance [$inst getName]"
    }
    set bank_middle [expr {[dict get $port_left $bank] + $port_width / 2}]
    if {$half eq "a"} {
        set x [expr {$bank_middle - $bank_channel / 2 - $sram_width}]
        set orientation R180
    } else {
        set x [expr {$bank_middle + $bank_channel / 2}]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr sram_count
}
if {$sram_count != 16} {
    error "found $sram_count SRAMs, expected 16"
}

# TAPS AND KEEP-OUTS
# Beside the partitions only the 10 um channels between them keep row pieces. No top cell belongs there,
# and pieces that narrow would get no taps, so they are removed and the channels blocked. The buffer rows
# of the PHY strip run the whole width, so that their rails reach the grid in the channels. Global
# placement keeps out of them, and repair may still put a cell there.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set strip_top [expr {$core_bottom_margin + $phy_buffer_rows * $row_height}]
set port_top [expr {$phy_strip + $port_height + $macro_halo_y}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($strip_top * $dbu) && [$box yMax] <= round($port_top * $dbu)} {
        odb::dbRow_destroy $row
    }
}
for {set port 0} {$port < 7} {incr port} {
    set x1 [expr {[dict get $port_left $port] + $port_width}]
    set x2 [dict get $port_left [expr {$port + 1}]]
    create_blockage -soft -region [list $x1 $strip_top $x2 $port_top]
}
create_blockage -soft -region [list 0 0 $die_width $strip_top]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PHY PINS
# Each PHY port stands on the south edge at the x of the partition pin that it serves, on that pin's
# layer and with its size.
set strip_bottom [expr {round($core_bottom_margin * $dbu)}]
set partition_bottom [expr {round($phy_strip * $dbu)}]
set phy_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^p[0-7]_} [$bterm getName]]} {
        continue
    }
    set partition_pins [lmap iterm [$net getITerms] {
        expr {[[[$iterm getInst] getMaster] getName] eq $port_master ? $iterm : [continue]}
    }]
    if {[llength $partition_pins] != 1 || [[[lindex $partition_pins 0] getBBox] yMin] != $partition_bottom} {
        error "PHY port [$bterm getName] does not meet exactly one partition pin on a partition's south edge"
    }
    set iterm [lindex $partition_pins 0]
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set width [expr {[$box getDX] / double($dbu)}]
    set height [expr {[$box getDY] / double($dbu)}]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$height / 2}]]
    place_pin -pin_name [$bterm getName] -layer $layer -location $center -pin_size [list $width $height]

    # A pin of odd height in database units cannot be centred on the grid, and the placed shape then
    # stood 1 nm into the partition's obstruction, which the router counts as a short (run 009). The
    # shape is set to the partition pin's box, moved down to the die edge.
    foreach bpin [$bterm getBPins] {
        set tech_layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        foreach placed [$bpin getBoxes] {
            odb::dbBox_destroy $placed
        }
        odb::dbBox_create $bpin $tech_layer [$box xMin] 0 [$box xMax] [$box getDY]
    }
    lappend phy_ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm $iterm]
}
set port_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^p[0-7]_}]]
if {[llength $phy_ports] != $port_count} {
    error "[llength $phy_ports] of $port_count PHY ports found a partition pin"
}

# PHY BUFFERS
# One buffer per PHY port, in the strip under its partition pin: port, buffer and partition pin for an
# input, partition pin, buffer and port for an output. Buffers go in pin order to the free sites nearest
# their pin in any of the strip's rows, and are fixed. Lane clocks get the same buffer as their data, so
# that the receive hold at the capture flops stays as it was.
set strip_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap row [$block getRows] {expr {[[$row getBBox] yMax] <= round($strip_top * $dbu) ? $row : [continue]}}]]
if {[llength $strip_rows] != $phy_buffer_rows || [[[lindex $strip_rows 0] getBBox] yMin] != $strip_bottom} {
    error "found [llength $strip_rows] PHY strip rows, expected $phy_buffer_rows from the core's south edge"
}
set occupied {}
foreach row $strip_rows {
    dict set occupied $row {}
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach row $strip_rows {
        if {[$box yMin] == [[$row getBBox] yMin]} {
            dict lappend occupied $row [list [$box xMin] [$box xMax]]
        }
    }
}
dict for {row intervals} $occupied {
    dict set occupied $row [lsort -integer -index 0 $intervals]
}

# Nearest legal x to want for a cell of the given width among the intervals, or "" if none is within
# the search span.
proc nearest_gap {intervals want width site row_x1 row_x2} {
    set span [expr {30 * $width}]
    set starts [lmap interval $intervals {lindex $interval 0}]
    set index [expr {max(0, [lsearch -bisect -integer $starts [expr {$want - $span}]])}]
    set previous [expr {$index > 0 ? max($row_x1, [lindex $intervals [expr {$index - 1}] 1]) : $row_x1}]
    set best ""
    foreach interval [concat [lrange $intervals $index end] [list [list $row_x2 $row_x2]]] {
        lassign $interval x1 x2
        set low [expr {$row_x1 + int(ceil(double($previous - $row_x1) / $site)) * $site}]
        set high [expr {$row_x1 + int(floor(double($x1 - $width - $row_x1) / $site)) * $site}]
        if {$high >= $low} {
            set snapped [expr {$row_x1 + round(double($want - $row_x1) / $site) * $site}]
            set position [expr {min(max($snapped, $low), $high)}]
            if {$best eq "" || abs($position - $want) < abs($best - $want)} {
                set best $position
            }
        }
        set previous [expr {max($previous, $x2)}]
        if {$x1 > $want + $span} {
            break
        }
    }
    return $best
}

set db [ord::get_db]
set buffer_master [$db findMaster $phy_buffer_master]
set buffer_width [$buffer_master getWidth]
set site_width_dbu [[[lindex $strip_rows 0] getSite] getWidth]
set kept_nets {^p[0-7]_(tx_data|tx_marker|tx_valid|rx_data|rx_marker)}
set displacements {}
foreach entry [lsort -integer -index 0 $phy_ports] {
    lassign $entry pin_x bterm iterm
    set want [expr {$pin_x - $buffer_width / 2}]
    set best ""
    foreach row $strip_rows {
        set row_box [$row getBBox]
        set x [nearest_gap [dict get $occupied $row] $want $buffer_width $site_width_dbu [$row_box xMin] [$row_box xMax]]
        if {$x ne "" && ($best eq "" || abs($x - $want) < abs([lindex $best 1] - $want))} {
            set best [list $row $x]
        }
    }
    if {$best eq ""} {
        error "no room in the PHY strip for the buffer of [$bterm getName]"
    }
    lassign $best row x
    dict set occupied $row [lsort -integer -index 0 [linsert [dict get $occupied $row] 0 [list $x [expr {$x + $buffer_width}]]]]

    set base [string trimright [regsub -all {\W+} [$bterm getName] _] _]
    set buffer [odb::dbInst_create $block $buffer_master phy_$base]
    set port_net [$bterm getNet]
    $iterm disconnect
    if {[$bterm getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block phy_${base}_out]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
    } else {
        set inner [odb::dbNet_create $block phy_${base}_in]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $port_net
    }
    $iterm connect $inner
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1

    # The transmit and receive data nets are kept from repair in every stage, as they were without the
    # strip. tx_ready stays free for hold repair, and the lane clocks for the tree builder.
    if {[regexp $kept_nets [$bterm getName]]} {
        $port_net setDoNotTouch 1
        $inner setDoNotTouch 1
    }
    lappend displacements [expr {abs($x - $want) / double($dbu)}]
}
set phy_buffers [llength $displacements]
set farthest [tcl::mathfunc::max {*}$displacements]
if {$farthest > $phy_buffer_reach} {
    error "a PHY buffer stands [format %.3f $farthest] um beside its pin, over $phy_buffer_reach um"
}
puts [format "PHY buffers: %d, %.3f um beside their pins at most" $phy_buffers $farthest]

# NORTH PINS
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

set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$middle + 1}] $die_height] -force_to_die_boundary

# The test clock enters both clock muxes, so it and the fabric clock stand beside the core clock. From the west
# end the test clock reached the muxes over 1.3 and 2.4 ns of repaired signal wire, and shift mode failed
# (sign-off reading of run 019).
place_pin -pin_name test_clk -layer $pin_layer_vertical -location [list [expr {$middle - 1}] $die_height] -force_to_die_boundary
place_pin -pin_name fab_clk -layer $pin_layer_vertical -location [list [expr {$middle + 2}] $die_height] -force_to_die_boundary

set west_end [expr {$middle - $middle_half_span}]
set east_end [expr {$middle + $middle_half_span}]
set ingress_west [expr {$middle - $ingress_half_span}]
set ingress_east [expr {$middle + $ingress_half_span}]
set_io_pin_constraint -pin_names [ports_matching $block {egr0_*}] -region top:$west_end-$ingress_west
set_io_pin_constraint -pin_names [ports_matching $block {ing_*}] -region top:$ingress_west-$ingress_east
set_io_pin_constraint -pin_names [ports_matching $block {egr1_*}] -region top:$ingress_east-$east_end

set ahb_east [expr {$die_width - 5}]
set ahb_west [expr {$ahb_east - $ahb_span}]
set_io_pin_constraint -pin_names [ports_matching $block {ahb_* fab_rst_n}] -region top:$ahb_west-$ahb_east
set_io_pin_constraint -pin_names [ports_matching $block {test_mode scan_en scan_in?1[6-9]? scan_in?2[0-3]? scan_out?1[6-9]? scan_out?2[0-3]?}] \
    -region top:5-[expr {5 + $test_span}]

# The chains through partition P (2P and 2P+1) have their scan pins in a 16 um slot on the north edge near
# the partition, clear of the other pin groups. From the west end, partition 7's scan_out took 1.1 ns of
# wire in a 2 ns half cycle, and shift mode missed by up to 506 ps (sign-off reading of run 023).
set scan_slots {110 200 390 530 952 972 1140 1325}
for {set port 0} {$port < 8} {incr port} {
    set names {}
    foreach chain [list [expr {2 * $port}] [expr {2 * $port + 1}]] {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set x [lindex $scan_slots $port]
    set_io_pin_constraint -pin_names $names -region top:$x-[expr {$x + 16}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# REPORT
set lines {}
set edges {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $port_master && $master ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    lappend lines [format "%-28s %-17s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $master [$inst getOrient] \
        $x1 [expr {[$box yMin] / double($dbu)}] $x2 [expr {[$box yMax] / double($dbu)}]]
    if {[regexp {^u_bank(\d)\W+u_sram_([ab])} [$inst getName] -> bank half]} {
        dict set edges $bank $half [expr {$half eq "a" ? $x2 : $x1}]
    }
}
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, rows %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "PHY ports on the south edge: %d, buffers in the strip: %d, %.3f um beside their pins at most" \
    [llength $phy_ports] $phy_buffers $farthest]
puts $report [join [lsort $lines] \n]
dict for {bank sides} $edges {
    set channel [expr {[dict get $sides b] - [dict get $sides a]}]
    puts $report [format "bank %d channel %.3f um" $bank $channel]
    if {$channel > 12.0} {
        error "bank $bank channel is $channel um, over 12 um"
    }
}
close $report

# SAVE
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
