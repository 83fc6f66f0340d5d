source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common threshold.tcl]
source [file join [file dirname [info script]] reports.tcl]

# SETTINGS
# Layers, adjustment and margins as at the route stage, so that new routes follow the same rules.
set clock_layers M5-M7
set route_adjustment 0.10
# Setup repair aims 5 ps past zero, since routing the changed nets again moved slack by a few ps (run 025).
set setup_margin 5
set hold_margin 10
set route_iterations 40

# READ
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimates_from_rules $extraction_rules
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
set block [ord::get_db_block]

# Repair policy of the route stage: no crosstalk buffers, every failing end, and the PHY data nets on
# both sides of their strip buffers kept as they are.
repair_without_crosstalk
repair_every_end 20
set_dont_touch [get_nets $phy_kept_nets]

# PARASITICS
# The routed wires were extracted in a session of their own and are only read here, since sign-off's
# layout help (section routing) says that extraction drops the router's patches. One set of rules serves
# both corners.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
read_sdc $sdc_file
set before [worst_slacks]
dict for {key slack} $before {
    puts [format "eco start %-10s wns %8.1f" $key $slack]
}

# FUNCTIONAL CONSTRAINTS AFTER SHIFT
# read_sdc adds to the constraints that stand. After the shift constraints, the test clock and the case
# analysis of scan_en and the lane clocks are taken off before the functional ones are read again, since
# otherwise the scan enable tree stays untimed: in run 029 the threshold recovery then slowed it by 230 ps.
proc read_functional {sdc_file} {
    delete_clock [get_clocks test_clk]
    unset_case_analysis [get_ports {scan_en p*_rx_clk[*]}]
    read_sdc $sdc_file
}

# UNBUFFERED PORTS
# The scan stage buffers a port only where it meets logic, and takes a port whose loads are all buffers as
# buffered already. Setup repair at the tree stage may then remove those buffers: in run 032 eight AHB inputs met
# logic at their pins. Such ports get a BUFx4 at the pin here, and this stage's setup repair removes no buffer.
# The new buffers stay free to be sized: held at BUFx4, the one on ing_tvalid left -5.3 ps at SS.
proc unbuffered_ports {block} {
    set ports {}
    foreach pin [$block getBTerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL" ||
            [regexp {^(p\d_|core_clk$|fab_clk$|test_clk$)} [$pin getName]]} {
            continue
        }
        set insts [lmap iterm [$net getITerms] {$iterm getInst}]
        set logic [lmap inst $insts {
            expr {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]] ? [continue] : $inst}
        }]
        if {[llength $logic]} {
            lappend ports $pin
        }
    }
    return $ports
}
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_box [$block getDieArea]
set unbuffered [unbuffered_ports $block]
puts "eco start unbuffered ports: [llength $unbuffered]"

# REPAIR
# Only misses are repaired, and setup where it has less than the margin in hand, since sign-off read up to 3.5
# ps less than the route stage on extracted wires (run 032). A layout that meets timing with the margin is
# written back as it was read.
set setup_miss [expr {min([dict get $before "slow setup"], [dict get $before "fast setup"]) < $setup_margin}]
set hold_miss [expr {min([dict get $before "slow hold"], [dict get $before "fast hold"]) < 0}]
set slvt_share [slvt_share $block]
puts [format "eco start SLVT share %.1f%%" $slvt_share]
set share_high [expr {$slvt_share > 30.0}]
read_sdc constraints/rob_top.shift.sdc
set shift_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
read_functional $sdc_file
puts [format "eco start shift hold wns %8.1f" $shift_hold]
set shift_hold_miss [expr {$shift_hold < 0}]
set snapshot [layout_snapshot $block]
if {$setup_miss || $hold_miss || $share_high || $shift_hold_miss || [llength $unbuffered]} {
    global_route -start_incremental

    foreach pin $unbuffered {
        set net [$pin getNet]
        set name port_[regsub -all {\W+} [$pin getName] _]_eco
        set buffer [odb::dbInst_create $block $port_master $name]
        set inner [odb::dbNet_create $block [expr {[$pin getIoType] eq "INPUT" ? "${name}_out" : "${name}_in"}]]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$pin getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$pin getBBox]
        set x [expr {min(max([$box xMin], $dbu), [$die_box xMax] - 2 * $dbu)}]
        $buffer setLocation $x [expr {round(($die_height - $core_top_margin - 0.27) * $dbu)}]
        $buffer setPlacementStatus PLACED
        puts "port buffer $name at [$pin getName]"
    }

    # PHY TRANSMIT HOLD
    # The transmit nets carry their strip buffer alone, so a hold miss at a transmit output at the fast
    # corner is mended at the clock pin of the partition that launches it. A BUFx4 there delays the partition by
    # about 9 ps at the fast corner. Partitions whose transmit outputs missed hold had 60 ps or more of
    # setup in hand on every path out of them (run 023).
    # Shift mode holds its outputs to the test clock's mean arrival with no allowance, against 20 ps in
    # functional mode, and partitions 5 to 7 missed there by up to 13 ps (run 028), so the worse mode counts.
    set hold_target 5.0
    set partition_step 9.0
    proc transmit_hold {port} {
        set path [lindex [find_timing_paths -to [get_ports p${port}_tx*] -path_delay min -corner fast \
            -sort_by_slack] 0]
        return [get_property $path slack]
    }
    read_sdc constraints/rob_top.shift.sdc
    set shift_slacks [lmap port {0 1 2 3 4 5 6 7} {transmit_hold $port}]
    read_functional $sdc_file
    for {set port 0} {$port < 8} {incr port} {
        set slack [expr {min([transmit_hold $port], [lindex $shift_slacks $port])}]
        if {$slack >= $hold_target} {
            continue
        }
        set count [expr {min(3, int(ceil(($hold_target - $slack) / $partition_step)))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u_port$port/core_clk] \
                -buffer_name u_port${port}_clock_delay$index -net_name u_port${port}_clock_delay$index
        }
        puts [format "u_port%d: transmit hold %.1f ps at the fast corner, %d clock delay buffers" $port \
            $slack $count]
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
            {*}[eco_repair_options]
    }

    # THRESHOLD SHARE
    # Setup repair takes cells to SLVT. In run 025 the share rose from 28.1% after the tree to 33.2% after
    # routing, over the specification's 32%, and repair_timing -recover_power changed nothing there. Cells
    # with 25 ps in hand go back to RVT down to a share of 30%, and setup is repaired once more.
    if {[slvt_share $block] > 30.0} {
        puts "threshold recovery: [recover_threshold $block 30.0 25e-12] cells back to RVT"
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
            {*}[eco_repair_options]
    }
    puts [format "SLVT share %.1f%%" [slvt_share $block]]
    if {$hold_miss} {
        repair_timing -hold -hold_margin $hold_margin {*}[eco_repair_options]
    }

    # SHIFT MODE HOLD
    # Paths between fabric and core registers are false for hold in functional mode, where the clocks are
    # asynchronous. In shift mode both trees carry test_clk, and the access words missed hold by 112 ps while
    # the fabric tree ended before the core tree (sign-off reading of run 023). The tree stage now delays the
    # fabric tree to the core tree's mean, and hold that is left is repaired here under the shift constraints.
    # Hold repair guards setup only in the mode it reads, and in run 028 its shift buffers on the access
    # words cost 356 ps of functional setup. Setup is repaired again in functional mode where it then misses.
    # Shift hold is repaired to 3 ps beyond the mode's own 8 ps of uncertainty. With the functional 10 ps,
    # 50 failing ends became 2,043 buffers, and the egress outputs then missed functional setup by 14.1 ps
    # (run 030, first ECO stage). With no margin, the routed and extracted repair read -0.3 ps (run 035).
    set shift_hold_margin 3
    if {$shift_hold_miss} {
        read_sdc constraints/rob_top.shift.sdc
        repair_timing -hold -hold_margin $shift_hold_margin {*}[eco_repair_options]
        read_functional $sdc_file
        if {[sta::worst_slack_cmd max] < 0} {
            repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
                {*}[eco_repair_options]
        }
    }
    legalize_changed_cells $block $snapshot
    check_placement -verbose

    # Nets whose pins changed or moved lose their wires, and are routed again from new guides.
    set changes [layout_changes $block $snapshot]
    foreach name [dict get $changes nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
} else {
    set changes [layout_changes $block $snapshot]
}

# SAVE
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# CHECKS
set violations [router_violations $reports_dir/eco_drc.rpt]
puts "router violations: $violations"
if {[llength [dict get $changes nets]]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_sdc $sdc_file
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
report_stage eco
report_phy_ports eco
write_eco_report $reports_dir/eco.rpt $before [worst_slacks] $changes $violations
