source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/pdn.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $sram_lib
read_liberty $port_slow_lib
read_sdc $sdc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimates_from_rules $extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FENCES
# A first placement by wire length alone gives every cell a place. The cells of each fence are then
# moved into its box, keeping their order, and held there.
global_placement -skip_nesterov_place -density $place_density

proc cells_matching {block pattern} {
    set cells {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && [regexp $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc bounding_box {points} {
    set x_low 1e12
    set y_low 1e12
    set x_high -1e12
    set y_high -1e12
    foreach point $points {
        lassign $point x y
        set x_low [expr {min($x_low, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set x_high [expr {max($x_high, $x)}]
        set y_high [expr {max($y_high, $y)}]
    }
    return [list $x_low $y_low $x_high $y_high]
}

proc hold_in_fence {block dbu name box cells} {
    if {[llength $cells] == 0} {
        error "fence $name holds no cells"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set places {}
    foreach inst $cells {
        $group addInst $inst
        lappend places [$inst getLocation]
    }
    lassign [bounding_box $places] x_low y_low x_high y_high
    set x_scale [expr {($x2 - $x1) * $dbu / max(1.0, $x_high - $x_low)}]
    set y_scale [expr {($y2 - $y1) * $dbu / max(1.0, $y_high - $y_low)}]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round($x1 * $dbu + ($x - $x_low) * $x_scale)}] \
            [expr {round($y1 * $dbu + ($y - $y_low) * $y_scale)}]
    }
    puts "fence $name: [llength $cells] cells in $box"
}

hold_in_fence $block $dbu east_end $east_box [cells_matching $block "^([join $east_names |])"]

set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master
        && [regexp {^u_bank(\d)\W+u_sram_([ab])} [$inst getName] -> bank half]} {
        dict set pairs $bank $half [$inst getBBox]
    }
}
dict for {bank sides} $pairs {
    set west [dict get $sides a]
    set east [dict get $sides b]
    set box [list [expr {[$west xMax] / double($dbu) + $macro_halo_x}] [expr {[$west yMin] / double($dbu)}] \
        [expr {[$east xMin] / double($dbu) - $macro_halo_x}] [expr {[$west yMax] / double($dbu)}]]
    hold_in_fence $block $dbu channel_$bank $box [cells_matching $block "^[format $bank_names $bank]"]
}

# GLOBAL PLACEMENT
# The buffers that timing-driven placement adds are taken out again before the pipeline registers move,
# since a buffer left at a register's old place makes its wire double back. There is no clock tree yet,
# so every buffer can go, and design repair buffers the nets anew from the final places.
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
remove_buffers

# PIPELINE REGISTERS
# Between two stages of a long link, wire length alone does not care where a register sits, so global
# placement leaves the stages of settings, status, announcements and the spine in heaps. A register
# qualifies when its data comes from registers, ports or block pins, through buffers and through gates
# whose other inputs are controls (fanout of 16 or more) or its own output, and its output reaches only
# such ends. It is moved to the middle of the box around its sources and loads as they stand after
# global placement, which evens out the wire to its farthest end on either side. Ten rounds spread a
# chain of stages evenly over its span, and the legalizer then finds each register a site close by.
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc net_fanout {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Depth counts gates other than buffers and inverters.
proc link_sources {net self depth} {
    if {$depth > 3} {
        return failed
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $self} {
            return {}
        }
        if {[is_register $inst]} {
            return [list $inst]
        }
        if {[[$inst getMaster] isBlock]} {
            return [list $iterm]
        }
        set sources {}
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL" || [net_fanout [$input getNet]] >= 16} {
                continue
            }
            set more [link_sources [$input getNet] $self [expr {$depth + ![is_repeater $inst]}]]
            if {$more eq "failed"} {
                return failed
            }
            lappend sources {*}$more
        }
        return $sources
    }
    return failed
}

proc link_loads {net self depth} {
    if {$depth > 3} {
        return failed
    }
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $self || ([is_register $inst] && [[$iterm getMTerm] getName] ne "D")} {
            continue
        }
        if {[is_register $inst]} {
            lappend loads $inst
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend loads $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set more [link_loads [$output getNet] $self [expr {$depth + ![is_repeater $inst]}]]
                if {$more eq "failed"} {
                    return failed
                }
                lappend loads {*}$more
            }
        }
    }
    return $loads
}

proc object_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set links {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [$inst getGroup] ne "NULL"} {
        continue
    }
    set data [$inst findITerm D]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
        set output [$inst findITerm Q]
    }
    if {[$data getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set sources [link_sources [$data getNet] $inst 0]
    set loads [link_loads [$output getNet] $inst 0]
    if {$sources eq "failed" || $loads eq "failed" || [llength $sources] == 0 || [llength $loads] == 0} {
        continue
    }
    dict set links $inst [list $sources $loads]
}

set place {}
foreach object [concat {*}[dict values $links]] {
    foreach end $object {
        if {![dict exists $place $end]} {
            dict set place $end [object_center $end]
        }
    }
}

# Registers whose ends lie within 100 um of each other are left where global placement put them.
dict for {inst ends} $links {
    set points {}
    foreach end [concat {*}$ends] {
        lappend points [dict get $place $end]
    }
    lassign [bounding_box $points] x_low y_low x_high y_high
    if {max($x_high - $x_low, $y_high - $y_low) < 100 * $dbu} {
        set links [dict remove $links $inst]
    } else {
        dict set place $inst [object_center $inst]
    }
}

for {set round 0} {$round < 10} {incr round} {
    set moved {}
    dict for {inst ends} $links {
        set points {}
        foreach end [concat {*}$ends] {
            lappend points [dict get $place $end]
        }
        lassign [bounding_box $points] x_low y_low x_high y_high
        dict set moved $inst [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
    }
    set place [dict merge $place $moved]
}

# Gates that feed only the register's data pin, and the inverter or buffer behind its output, go with it.
proc register_followers {inst} {
    set followers {}
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && [net_fanout $net] == 1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [is_register $driver] || [[$driver getMaster] isBlock]} {
            break
        }
        lappend followers $driver
        set net NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [net_fanout [$input getNet]] == 1} {
                set net [$input getNet]
                break
            }
        }
    }
    foreach pin {QN Q} {
        set output [$inst findITerm $pin]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                lappend followers [$iterm getInst]
            }
        }
    }
    return $followers
}

dict for {inst ends} $links {
    lassign [dict get $place $inst] x y
    foreach cell [list $inst {*}[register_followers $inst]] {
        if {![$cell isFixed] && [$cell getGroup] eq "NULL"} {
            $cell setLocation [expr {round($x)}] [expr {round($y)}]
        }
    }
}
puts "[dict size $links] pipeline registers spread over their links"
detailed_placement

# FENCES OFF
# The fences are taken down once their cells are legal. The legalizer keeps every cell outside a group out
# of a fence, so buffers that repair and the tree builder added for nets into the east end went to its edges:
# in run 026, 1,075 such cells stood there, and fab_rst_n ran back and forth between the fence's west and
# south edges to its synchronizer through about 160 buffers (2.3 ns). Later steps only legalize, so the
# fenced cells stay where global placement put them.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SYNCHRONIZERS
# The wires between a synchronizer's stages are kept from repair. Setup repair once put buffers between
# the stages of the register block's request synchronizer, which the scan stage then no longer read as
# one (run 009). They are released after repair, since the scan swap reconnects the flops.
set sync_nets {}
foreach inst [$block getInsts] {
    if {![regexp {_sync\\?/stage1} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach net $nets {
        $net setDoNotTouch 1
        lappend sync_nets $net
    }
}
puts "synchronizer nets kept from repair: [llength $sync_nets]"

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# Setup repair rebuilds cones with new drivers, so slew and load are repaired once more behind it.
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement
foreach net $sync_nets {
    $net setDoNotTouch 0
}

# REPORTS
estimate_parasitics -placement
report_design_area > $reports_dir/place_area.rpt
report_cell_usage >> $reports_dir/place_area.rpt

# Utilization counts standard cells, taps included, against the rows left after the macro cuts.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
}
set report [open $reports_dir/place_area.rpt a]
puts $report [format "standard cells %d, area %.0f um2, utilization %.1f%% of %.0f um2 of rows, SLVT %.1f%%" \
    $cell_count [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}] \
    [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $slvt_count / $cell_count}]]
close $report

report_wns > $reports_dir/place_timing.rpt
report_tns >> $reports_dir/place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 -format end \
    >> $reports_dir/place_timing.rpt
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $reports_dir/place_timing.rpt
report_checks -path_delay min -sort_by_slack -digits 1 > $reports_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_drv.rpt

# SAVE
write_db $build_dir/place.odb
write_def $build_dir/place.def

# CONGESTION
# A first global route measures the band's track budget. Its routes stay out of the checkpoint.
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/congestion.rpt
write_guides $build_dir/place.guide
