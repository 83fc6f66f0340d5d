source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.5
# Offsets of east-west straps count from the core's south edge, which is 0.54 um up, so they are taken
# back by that margin and the M6 and M8 straps stay where they stood.
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset [expr {1.5 - $core_bottom_margin}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {$mesh_offset - $mesh_width / 2 - $core_bottom_margin}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {$mesh_offset - $mesh_width / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# PARTITION GRID
# Each partition brings its own grid up to M6. The top's M7 straps cross its M6 supply pins.
define_pdn_grid -name partition -macro -cells $port_master -voltage_domains Core
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM GRID
# The macros' supply pins run east to west on M4. M5 straps over each macro join them to the M6 straps.
# The core grid's own M6 to M7 vias already stand over the macros. A second set from this grid fell 40 nm
# beside them and broke the V6 cut spacing 11,200 times (run 009).
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains Core
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $reports_dir/pdn_failed_vias.rpt

# DIE EDGE
# The grid generator starts the M9 straps 9 nm below the die's south edge, and the abstract then carries
# supply pins outside the outline. Every strap and supply pin is cut back to the die; with the straps
# alone cut, the router's check read 300 supply pins that no wire drew (run 023).
set die [$block getDieArea]
set clipped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set x1 [expr {max([$box xMin], [$die xMin])}]
            set y1 [expr {max([$box yMin], [$die yMin])}]
            set x2 [expr {min([$box xMax], [$die xMax])}]
            set y2 [expr {min([$box yMax], [$die yMax])}]
            if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} {
                continue
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
            incr clipped
        }
    }
}
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x1 [expr {max([$box xMin], [$die xMin])}]
                set y1 [expr {max([$box yMin], [$die yMin])}]
                set x2 [expr {min([$box xMax], [$die xMax])}]
                set y2 [expr {min([$box yMax], [$die yMax])}]
                if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} {
                    continue
                }
                set layer [$box getTechLayer]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
                incr clipped
            }
        }
    }
}
puts "supply shapes and pins cut back to the die: $clipped"

# PHY STRIP
# Under the partitions the VSS M6 strap runs in the halo, 0.13 um below the partitions' pins, and its M5
# vias broke the M5 spacing there beside 76 PHY wires on their way up to the pins. Those vias go, and every
# M5 strap under a partition ends where the shortest of them ends, just past the strip's top rail and so
# above each of its own vias. The M6 strap keeps its vias to M7.
set partition_bottom [expr {round($phy_strip * $dbu)}]
set partition_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $port_master} {
        lappend partition_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set strip_straps {}
set strip_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set under 0
            foreach span $partition_spans {
                if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                    set under 1
                }
            }
            if {!$under || [$box yMax] >= $partition_bottom} {
                continue
            }
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] eq "M5"} {
                    lappend strip_vias $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M5"} {
                lappend strip_straps [list $swire $box]
            }
        }
    }
}
set strap_end [tcl::mathfunc::min {*}[lmap entry $strip_straps {[lindex $entry 1] yMax}]]
set removed 0
foreach box $strip_vias {
    if {[$box yMin] > $strap_end} {
        odb::dbSBox_destroy $box
        incr removed
    }
}
set shortened 0
foreach entry $strip_straps {
    lassign $entry swire box
    if {[$box yMax] == $strap_end} {
        continue
    }
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] $strap_end]
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer {*}$coordinates $shape
    incr shortened
}
puts [format "PHY strip: %d M5 to M6 vias removed, %d M5 straps cut back to %.3f um" $removed $shortened \
    [expr {$strap_end / double($dbu)}]]

# CHECKS
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD
check_power_grid -net VSS

# BUMP SOURCES
# Each point must lie on an M9 strap of its own net, or sign-off would feed the grid somewhere else.
proc strap_boxes {block net_name layer_name} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set bumps [open $reports_dir/bumps.toml w]
puts $bumps "\[power\]"
foreach net {VDD VSS} offset [list 0 [expr {$bump_pitch / 2}]] {
    set boxes [strap_boxes $block $net M9]
    set points {}
    for {set x [expr {$bump_x0 + $offset}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $bump_y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            foreach step $bump_points {
                set point_y [expr {$y + $step}]
                set px [expr {round($x * $dbu)}]
                set py [expr {round($point_y * $dbu)}]
                set found 0
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    error "bump point $x $point_y is not on an M9 strap of $net"
                }
                lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
            }
        }
    }
    puts $bumps "sources.$net = \[\n  [join $points ",\n  "]\n\]"
    puts "bump sources on $net: [llength $points]"
}
close $bumps

# SAVE
write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
