# INPUTS
source $::env(LAYOUT_HOOKS)
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(PORT_BUILD)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $::env(THREADS)
set sdc_file constraints/rob_port.func.sdc

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# All three thresholds, as synthesis maps them. Layout repairs at the slow and fast corners, and the
# typical one is only for the partition's timing view, which sign-off of the top asks for.
set libs {}
foreach corner {slow fast typical} {
    set code [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {LVT RVT SLVT} {
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
}

# FLOORPLAN
# Partition outline, shared with the top.
source [file join [file dirname [info script]] .. outline.tcl]
set site asap7sc7p5t

# Rows stop two rows short of the north and south edges, so that the grid's M5 straps end before the
# signal pins.
set core_margin 0.54

set tap_master TAPCELL_ASAP7_75t_L
# Latch-up rule of the kit's rows.
set tap_distance 25

# Pins on the vertical layers only, since every signal pin is on the north or south edge.
set pin_layers {M3 M5}

# South edge, west to east: the eight lanes' receive pins in lane order, then the transmit pins.
set lane_west 1.0
set lane_pitch 13.0
set transmit_span {106.0 177.0}

# North edge, west to east: scan and test, configuration and status with the write announcements, the
# write data under the two SRAMs' wd_in pins with core_clk between the halves, then the transmit flits.
set scan_span {1.0 8.0}
set control_span {8.0 52.0}
set write_low_span {52.0 88.0}
set write_high_span {90.0 126.0}
set transmit_flit_span {126.0 177.0}

# Placement guidance, as boxes {x1 y1 x2 y2} in um. Each lane's cells start in a column over its own pins.
# The flit checker and write queue fill the north band over the lanes, under the write data pins, with
# deskew between them. The transmit queue takes the east column under the transmit flit pins and the
# framer its south end, beside the transmit pins.
set core_top [expr {$port_height - $core_margin}]
set lane_top 34.0
set deskew_box {1.0 34.0 106.0 37.0}
set check_box [list 1.0 37.0 106.0 $core_top]
set transmit_queue_box [list 106.0 22.0 177.0 $core_top]
set framer_box [list 106.0 $core_margin 177.0 22.0]

# POWER GRID
# M1 rails under the rows, M2 over them, M5 straps joining M2 to M6, and M6 straps carrying the supply
# pins that the top joins from M7.
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# PLACEMENT
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICG*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set signal_layers M2-M6
set clock_layers M4-M6

# CLOCK TREE
# Skew is held to half of what the partition may spend, because the registers at the north edge must sit
# within 5% of the core period (34 ps) of the mean arrival.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_gate_cell ICGx4_ASAP7_75t_L
set lane_clock_driver BUFx16f_ASAP7_75t_L
set lane_register_driver BUFx6f_ASAP7_75t_L
set lane_clock_leaf BUFx12f_ASAP7_75t_L
set lane_clock_mux AO22x2_ASAP7_75t_SL
set port_buffer BUFx2_ASAP7_75t_L

# The tree is built at the slow corner, and sign-off allows 60 ps at the clock pins at the typical one.
set clock_sink_slew 55
set clock_cluster_diameter 15

# The entries sit three stages behind the lane mux (gate driver, gate and leaf) and the free registers one.
# In LVT the entries came 55 to 63 ps after the capture flops at the slow corner, against 60 ps of lane
# skew, so the gated branch is taken to SLVT. The register driver stays LVT, because a later capture clock
# costs hold at the receive pins.
set lane_gated_masters {
    BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL
    ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
}

# TIMING REPAIR
# Hold inside the partition reads a few ps worse in flat timing of the top, so it keeps 10 ps in hand.
set setup_margin 0
set hold_margin 10

# ROUTING
set route_setup_gate 25

# FINISH
# Fillers of all three thresholds, since the placer fills each gap with the threshold of its neighbours.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
