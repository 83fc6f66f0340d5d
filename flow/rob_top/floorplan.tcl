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
set core_height [expr {floor(($die_height - $core_top_margin) / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
# Port 0 is at the west end. Each partition sits on the south edge under its own PHY.
set port_left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_master} {
        continue
    }
    if {![regexp {^u_port(\d)$} [$inst getName] -> port]} {
        error "unexpected partition instance [$inst getName]"
    }
    set x [expr {round([lindex $port_x $port] / $port_grid) * $port_grid}]
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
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
set sram_y [expr {$port_height + $sram_gap}]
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
# Below the top of the partitions only the 10 um channels between them keep row pieces. No top cell
# belongs there, and pieces that narrow would get no taps, so they are removed and the channels blocked.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set row_limit [expr {round(($port_height + $macro_halo_y) * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $row_limit} {
        odb::dbRow_destroy $row
    }
}
for {set port 0} {$port < 7} {incr port} {
    set x1 [expr {[dict get $port_left $port] + $port_width}]
    set x2 [dict get $port_left [expr {$port + 1}]]
    create_blockage -soft -region [list $x1 0 $x2 [expr {$port_height + $macro_halo_y}]]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PHY PINS
# Each PHY port takes the layer, position and size of the partition pin that it feeds, since the
# partition's south edge is the die edge.
set phy_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $port_master} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box yMin] != 0} {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
        place_pin -pin_name [$bterm getName] -layer $layer -location $center -pin_size $size

        # A pin of odd height in database units cannot be centred on the grid, and the placed shape then
        # stood 1 nm into the partition's obstruction, which the router counts as a short (run 009). The
        # shape is set to the partition pin's box itself.
        foreach bpin [$bterm getBPins] {
            set tech_layer [[lindex [$bpin getBoxes] 0] getTechLayer]
            foreach placed [$bpin getBoxes] {
                odb::dbBox_destroy $placed
            }
            odb::dbBox_create $bpin $tech_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        incr phy_pins
    }
}
set phy_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^p[0-7]_}]]
if {$phy_pins != $phy_ports} {
    error "$phy_pins of $phy_ports PHY ports found a partition pin on the south edge"
}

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
puts $report "PHY pins placed on partition pins: $phy_pins"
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
