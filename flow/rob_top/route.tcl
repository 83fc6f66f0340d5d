source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common threshold.tcl]
source [file join [file dirname [info script]] reports.tcl]

# SETTINGS
# Placement judges crowding with a quarter of every layer held back. The routes themselves keep a tenth,
# since the top's cells fill only 15% of the rows and the detailed router finds most of the rest.
set clock_layers M5-M7
set route_adjustment 0.10
set setup_margin 0
set hold_margin 10
set route_iterations 40

# The tree stage's skew limit, for the trees' second balance on global routes.
set clock_max_skew 40

# Detailed routing starts only within route_setup_gate ps of setup at register and macro inputs. A
# layout for a sign-off reading can be routed past a miss with ROUTE_SETUP_GATE in the environment, and
# ROUTE_TIME_LIMIT (seconds) stops the detailed router with violations left.
set route_setup_gate 30
if {[info exists ::env(ROUTE_SETUP_GATE)]} {
    set route_setup_gate $::env(ROUTE_SETUP_GATE)
}
set route_limits {}
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
    set route_limits [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}

# READ
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/cts.odb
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

# Repair on global routes otherwise buffers every net that runs into or over a partition or an SRAM
# against crosstalk, which no limit asks for: 234,000 buffers in the first run, and setup fell from
# -457 to -1,667 ps.
repair_without_crosstalk

# Setup repair works on every failing end. Holding the worst ends aside served while the partition's
# view gave its transmit outputs a spurious late arc (run 009). Once the chain links were exempt, it held
# aside the replicator and gather wires at -153 ps after routing, 451 ends in all, where the rows are
# 88% free (run 012). Repair may pay 20% of area for 1% of period, against 1.2% by default, for that room.
repair_every_end 20

# The transmit and receive data nets and their strip buffers are kept as at the clock tree stage, and
# the eight tx_ready inputs left to repair.
set_dont_touch [get_nets $phy_kept_nets]

# GLOBAL ROUTE
# The bank 3 and bank 5 channel mouths and the middle of the north band stay over capacity by a few
# tracks on some gcell edges. The route is kept with that overflow, and the detailed router's count of
# violations decides.
global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# CLOCK TREES ON GLOBAL ROUTES
# With the extraction rules, global routes foretell the extracted clock arrivals to a few ps, where the tree
# stage's placement estimate is off by about 8 ps from register to register (settings). The trees are
# evened out once more here, before any repair, so that setup and hold are repaired on the arrivals that the
# routed layout will have. On run 034's tree stage database, read with the rules, one round took the spread
# of the top's register clock arrivals on global routes from 96.6 to 57.3 ps, in 8 s.
clock_tree_repair -max_skew $clock_max_skew -no_timing -rounds 4
estimate_parasitics -global_routing

# PARTITION CLOCK PINS
# The eight partitions are copies of one layout, so their registers are clocked together only when their
# core_clk pins are. The tree builder and the balance above count a partition by the insertion of its timing
# view and leave its pin anywhere within the skew limit: in run 035 the pins stood 36 ps apart (403.9 to
# 439.7 ps at SS, extracted), and the skew over both levels was 83.0 ps where the top's own registers spread
# over 51.7 ps. Each pin earlier than the latest by more than half a delay step gets a BUFx2 ahead of it,
# round by round, with the step measured on each round's global routes. The first round takes the step of
# run 036's first try, 34.1 ps at SS: starting from 20 ps, it put a buffer on pins 14 to 16 ps early, which
# then stood 20 ps after the latest.
set partition_delay_cell BUFx2_ASAP7_75t_L
proc partition_pin_arrivals {} {
    set arrivals {}
    foreach pin [get_pins u_port*/core_clk] {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}
set partition_arrivals [partition_pin_arrivals]
set partition_latest [tcl::mathfunc::max {*}[dict values $partition_arrivals]]
set partition_step 34.1
set partition_delays 0
for {set round 0} {$round < 4} {incr round} {
    set early {}
    dict for {name arrival} $partition_arrivals {
        if {$partition_latest - $arrival > $partition_step / 2} {
            lappend early $name
        }
    }
    if {![llength $early]} {
        break
    }
    global_route -start_incremental
    foreach name $early {
        insert_buffer -buffer_cell $partition_delay_cell -load_pins [get_pins $name] \
            -buffer_name partition_clock_delay -net_name partition_clock_delay
        incr partition_delays
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set arrivals [partition_pin_arrivals]
    set steps [lmap name $early {expr {[dict get $arrivals $name] - [dict get $partition_arrivals $name]}}]
    set partition_step [expr {max(2.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
    set partition_arrivals $arrivals
}
puts [format "partition clock pins: %d delay buffers, pins at %.1f to %.1f ps" $partition_delays \
    [tcl::mathfunc::min {*}[dict values $partition_arrivals]] [tcl::mathfunc::max {*}[dict values $partition_arrivals]]]

# The port budgets count from the registers' mean clock arrival, which moves with the wires, so the SDC
# is read again on every new set of parasitics.
read_sdc $sdc_file
estimate_parasitics -global_routing
report_stage groute
report_phy_ports groute

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage grepair
report_phy_ports grepair
write_db $build_dir/groute.odb

# The gate looks at register and macro inputs. The partitions' own output paths to the PHY pins miss
# by about 250 ps inside the partition, which nothing at the top can change.
set path [lindex [find_timing_paths -to [all_registers -data_pins] -path_delay max -sort_by_slack] 0]
set worst [get_property $path slack]
puts "worst setup slack at register and macro inputs: [format %.1f $worst] ps"
if {$worst < -$route_setup_gate} {
    error "setup misses by [format %.1f [expr {-$worst}]] ps on global routes, detailed routing not started"
}

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter $route_iterations {*}$route_limits -verbose 1

# ANTENNAS
# The kit's LEFs carry no antenna rules and no diode cell, so there is nothing to repair. The check runs
# to show that.
check_antennas -report_file $reports_dir/antenna.rpt

# SAVE
# Written ahead of extraction, which drops the router's patches, so that the rules can be checked on the
# detailed route alone and on the repaired one.
set violations [router_violations $reports_dir/route_check.rpt]
puts "router violations: $violations"
write_db $build_dir/droute.odb
write_def $build_dir/droute.def

# REPAIR ON EXTRACTED WIRES
# Repair reroutes what it changes, which pays only on a clean route.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {$violations == 0} {
    routed_timing_repair $platform/rcx_patterns.rules $setup_margin $hold_margin
}

# THRESHOLD SHARE
# Repair on global routes and routed wires takes cells to SLVT (33.2% in run 025, against the
# specification's 32%). Cells with 25 ps in hand go back to RVT down to 30%, with no change to the wires.
puts [format "SLVT share after repair %.1f%%" [slvt_share [ord::get_db_block]]]
puts "threshold recovery: [recover_threshold [ord::get_db_block] 30.0 25e-12] cells back to RVT"
puts "router violations after repair: [router_violations $reports_dir/route_repaired_drc.rpt]"
write_db $build_dir/route.odb
write_def $build_dir/route.def
report_stage route
report_phy_ports route
