source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# SETTINGS
# Chains 16 to 23 are the top's own. The core flops are cut into seven chains by height, and the fabric
# flops make the last one, so that no chain crosses between clocks.
set first_top_chain 16
set core_chain_count 7
set scan_buffer BUFx2_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L

# READ
read_db $build_dir/place.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $sram_lib
read_liberty $port_slow_lib

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SCAN SWAP
# The kit's scan flops have the same QN output as the plain ones, so each DFFHQNxN is replaced by the
# SDFHxN of its threshold in place, under its own name. The four reset synchronizer flops have an
# asynchronous reset and no scan twin, and stay off the chains.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        lappend unswapped [$inst getName]
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en_net
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}
puts "scan swap: $swapped flops, left plain: [join $unswapped {, }]"

# DOMAINS
# The netlist is flat, and the database keeps the hierarchy divider escaped in instance names.
set core_root [[[$block findInst {u_core_clk_mux\/u_mux}] findITerm Y] getNet]
set fabric_root [[[$block findInst {u_fab_clk_mux\/u_mux}] findITerm Y] getNet]
set core_flops [concat {*}[domain_flops $core_root]]
set fabric_flops [concat {*}[domain_flops $fabric_root]]

set followers {}
foreach flop [concat $core_flops $fabric_flops] {
    if {[regexp {_sync\\?/stage1} [$flop getName]]} {
        dict set followers [$flop getName] [second_stage $flop]
    }
}
set second_stages [lmap flop [dict values $followers] {$flop getName}]
proc leading_flops {flops second_stages} {
    lmap flop $flops {
        if {[$flop getName] in $second_stages} {
            continue
        }
        set flop
    }
}

# CHAINS
# The scan pins sit at the west end of the north edge, so each chain takes a band of rows across the
# whole die and comes back along it. The bands hold equal numbers of flops.
set flops [lsort -integer -index 0 [lmap flop [leading_flops $core_flops $second_stages] {
    list [lindex [flop_center $flop] 1] $flop
}]]
set share [expr {int(ceil([llength $flops] / double($core_chain_count)))}]
set column_width [expr {round(5 * $dbu)}]
set chains {}
for {set part 0} {$part < $core_chain_count} {incr part} {
    set band [lmap item [lrange $flops [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {lindex $item 1}]
    lappend chains [list [expr {$first_top_chain + $part}] core $core_root \
        [out_and_back_order $band $followers $column_width]]
}
lappend chains [list [expr {$first_top_chain + $core_chain_count}] fabric $fabric_root \
    [out_and_back_order [leading_flops $fabric_flops $second_stages] $followers $column_width]]

# STITCHING
# Each scan_in gets a buffer at its pin. Each chain ends in a DLLx1 lockup latch on the chain's clock
# root, which holds the last bit through the high phase, and drives a buffer at the scan_out pin. All
# eight outputs shared one tie cell in synthesis. The latch stands by its pin, so that the long way back
# from the chain's end is timed to the latch, which opens half a period later, and not to the port.
set buffer_master [$db findMaster $scan_buffer]
set latch_master [$db findMaster $lockup_latch]
set report [open $reports_dir/scan.rpt w]
puts $report [format "%-6s %-7s %6s  %-44s %s" chain domain flops first last]
set stitched 0
foreach chain $chains {
    lassign $chain index domain clock_net order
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
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        incr stitched
    }

    set latch [odb::dbInst_create $block $latch_master scan_lockup$index]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set latch_net [odb::dbNet_create $block scan_chain${index}_tail]
    [$latch findITerm Q] connect $latch_net

    set output_pin [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$output_pin getNet]
    $output_pin disconnect
    set output_net [odb::dbNet_create $block scan_out_buffer${index}_out]
    $output_pin connect $output_net
    set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$index]
    [$output_buffer findITerm A] connect $latch_net
    [$output_buffer findITerm Y] connect $output_net
    set pin_box [$output_pin getBBox]
    $output_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
    $output_buffer setPlacementStatus PLACED
    $output_buffer setDoNotTouch 1
    $latch setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 3 * $dbu}]
    $latch setPlacementStatus PLACED
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    puts $report [format "%-6d %-7s %6d  %-44s %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# CHECK
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts $report "scan flops $scan_flops, stitched $stitched, synchronizer first stages [dict size $followers]"
puts $report "left plain: [join $unswapped {, }]"
close $report
if {$stitched != $scan_flops || $stitched != $swapped} {
    error "$stitched of $scan_flops scan flops are on a chain, $swapped swapped"
}

# PORT BUFFERS
# Every switching port of the top that meets logic gets a buffer at its pin, so that no port drives or
# loads logic or a long wire directly. This comes after stitching, since the chains make the scan ports'
# nets. The PHY ports have their strip buffers from the floorplan. Clock ports are buffered by their trees.
set port_master [$db findMaster BUFx4_ASAP7_75t_L]
set core_top [expr {$die_height - $core_top_margin}]
set port_buffers 0
foreach pin [$block getBTerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL" || [regexp {^(p\d_|core_clk$|fab_clk$|test_clk$)} [$pin getName]]} {
        continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {![llength $masters] || [llength [lsearch -all -inline -regexp $masters {^(BUF|TIE)}]] == [llength $masters]} {
        continue
    }
    set name port_[regsub -all {\W+} [$pin getName] _]
    set buffer [odb::dbInst_create $block $port_master $name]
    if {[$pin getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block ${name}_out]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        set inner [odb::dbNet_create $block ${name}_in]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$pin getBBox]
    set x [expr {min(max([$box xMin], $dbu), round(($die_width - 2) * $dbu))}]
    $buffer setLocation $x [expr {round(($core_top - 0.27) * $dbu)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
}
puts "port buffers added: $port_buffers"

# LEGALIZE AND REPAIR
# The constraints are read only now, since their exceptions would lose the pins of the swapped flops.
# scan_en reaches every flop, and the chain nets run between bands and pins, so both get buffers.
read_sdc $sdc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimates_from_rules $extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# SAVE
write_db $build_dir/scan.odb
write_def $build_dir/scan.def
