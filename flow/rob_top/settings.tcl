# INPUTS
source $::env(LAYOUT_HOOKS)
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set port_views $::env(PORT_VIEWS)
set_thread_count $::env(THREADS)
set sdc_file constraints/rob_top.func.sdc

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_master fakeram7_256x256
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set port_master rob_port
set port_lef $port_views/rob_port.lef

# All three thresholds, as synthesis maps them. Placement times the slow corner alone, and the later
# stages repair at the slow and the fast corner. The SRAM has one view for both.
set libs {}
foreach corner {slow fast} {
    set code [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        dict lappend libs $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    dict lappend libs $corner $sram_lib $port_views/rob_port_$corner.lib
}
set slow_libs [lrange [dict get $libs slow] 0 end-2]
set port_slow_lib $port_views/rob_port_slow.lib

# FLOORPLAN
# Die, partition outline, channel and partition x positions are shared with the partition flow.
source [file join [file dirname [info script]] .. outline.tcl]

# DIE
# Eight partitions in a row on the south edge with a 10 um channel between neighbours, centred in the die.
# The height is 250 um: with 215 um the strips between the partitions and their banks overflowed at
# global routing (run 008).
set die_width 1500.0
set die_height 250.0
set port_channel 10.0
set port_count 8
set row_length [expr {$port_count * $port_width + ($port_count - 1) * $port_channel}]
set port_x {}
for {set port 0} {$port < $port_count} {incr port} {
    lappend port_x [expr {($die_width - $row_length) / 2 + $port * ($port_width + $port_channel)}]
}
set site asap7sc7p5t

# Partition origins are put on a 0.432 um grid, the least common multiple of the site width and the M3 and
# M5 pitches (0.054, 0.036, 0.048), so that every copy's pins fall on the top's own tracks.
set port_grid 0.432

# Rows stop 0.54 um (two rows) short of the north and the south edge, so that the core grid's M5 straps
# and their vias end short of the pins on both edges.
set core_top_margin 0.54
set core_bottom_margin 0.54

# PHY strip. The partitions stand 2.16 um (8 rows) above the south edge. Above the two margin rows, four
# rows hold one buffer per PHY port of the partition above, and two rows stay free under the partition
# as its halo. A partition has 594 PHY pins, 224.5 um of BUFx4 against 178 um of row, and up to 75 of them
# within 5 um, so with four rows no buffer stands more than about 4 um beside its pin.
set phy_strip_rows 8
set phy_strip [expr {$phy_strip_rows * $row_height}]
set phy_buffer_rows 4
set phy_buffer_master BUFx4_ASAP7_75t_L
set phy_buffer_reach 5.0

# Transmit and receive data nets on both sides of the strip buffers, which no stage repairs.
set phy_kept_nets {p*_tx_data[*] p*_tx_marker[*] p*_tx_valid p*_rx_data[*] p*_rx_marker[*]
    phy_p*_tx_data_*_in phy_p*_tx_marker_*_in phy_p*_tx_valid_in phy_p*_rx_data_*_out phy_p*_rx_marker_*_out}

# SRAM row. The two macros of a bank stand upright (84 um) over the middle of their partition with their
# pin edges 11.88 um apart (220 sites, under the 12 um channel limit). The channel holds the bank request
# register. The first gather stage sits between the two banks it gathers, where both read paths are
# equally long, and the hold buffers of the macro inputs find room at the channel's south end.
set sram_width 33.25
set sram_height 84.0
set bank_channel 11.88

# The macros keep their place over the raised partitions, so the strip between the partition's north
# edge and the macros is 27.0 um less the PHY strip, 24.84 um (92 rows). The spine's second stage reaches the four partitions of its half along it (512 wires), and the write data wires, whose pins
# spread under the macros, turn in it toward the bank channel. With 8.64 um, and again with 17.28 um, its
# horizontal tracks overflowed at global routing (runs 006 and 008). The logic band above the macros is
# then 250 - (2.16 + 70.47 + 24.84 + 84) = 68.53 um for the 1,700 east-west wires at the middle.
set sram_gap [expr {27.0 - $phy_strip}]

# Rows are cut 1.08 um (20 sites) from every macro and block on the sides and 0.54 um (2 rows) above and
# below, so that no cell sits on a pin edge. The bank channel keeps 9.72 um of rows.
set macro_halo_x 1.08
set macro_halo_y 0.54

set tap_master TAPCELL_ASAP7_75t_L
# Tap distance of the kit's own rows (latch-up rule of 25 um).
set tap_distance 25

# Pin sides. Ingress and egress sit at the middle of the north edge, the AHB at its east end and test at
# its west end. PHY pins are copied from the partitions.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set middle_half_span 200.0
set ingress_half_span 60.0
set ahb_span 120.0
set test_span 100.0

# PDN
# Rails on M1 and M2 follow the rows. M5 straps join them to the M6 straps, since M2 and M6 both run east
# to west. M7 straps carry the grid up to the M8 and M9 meshes and pick up the partitions' M6 pins.
# The top's cells fill about 15% of the rows, so the M5, M6 and M7 straps stand 10.8 um apart, five
# times the kit's own pitch: every M2 to M5 via stack blocks M3 and M4 tracks, and the band's east-west
# wires need M6.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 10.8
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8

# Over the SRAMs the M5 straps stand 4.32 um apart, so that each macro's M4 supply pins meet at least
# seven pairs of them.
set sram_m5_pitch 4.32

# M8 and M9 carry a VDD and a VSS strap every 10 um, so that every 50 um bump lands on a strap of its own
# net in both directions (bumps of the two rails are 25 um apart in x).
set mesh_width 1.6
set mesh_pitch 10.0
set mesh_offset 2.5

# V6 and V7 arrays at the default 0.034 um cut spacing break the 0.045 um rule, and V8 arrays need
# 0.114 um to pass the GDS check of the wires.
set v6_cut_pitch 0.08
set v7_cut_pitch 0.08
set v8_cut_pitch 0.114

# M8 and M9 have no resistance in the kit's tables. The values are those of the extraction rules.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# WIRE ESTIMATES
# Each stage names the extraction rules after its own wire values, so that the estimates at placement and on
# global routes foretell extraction. With the kit's values for each layer and for clock wires alone, the
# clock tree was balanced and timing repaired on clock arrivals that routing then moved. On run 034's routed
# layout before repair, the global-route estimate put the top's registers 77.8 ps later than extraction on
# average, with a standard deviation of 18.5 ps between registers, and the tree stage's placement estimate
# 18.8 ps later with 18.6 ps; the core skew grew from 58.7 ps at the tree stage to 111.1 ps once extracted.
# With the rules, the global-route estimate of the same layout came within 2.3 ps (standard deviation, mean
# -0.1 ps) of extraction, and the placement estimate within 7.6 ps.
set extraction_rules $platform/rcx_patterns.rules

# Bump pads are 16 um wide and 50 um apart on each rail, with the two rails 25 um apart in x. Each pad
# feeds the sign-off IR analysis at five points, 3 um apart, along the M9 strap under it.
set bump_pitch 50.0
set bump_x0 12.5
set bump_y0 32.5
set bump_points {-6 -3 0 3 6}

# PLACE
# The top's cells take about 15% of the free rows. A target density of 0.55 keeps the scheduler and the
# fenced groups compact.
set place_density 0.55

# Fences, as boxes {x1 y1 x2 y2} in um with the instance names they hold. A fence keeps its cells inside
# and every other cell out. Start places alone were undone by global placement.
set band_bottom [expr {$phy_strip + $port_height + $sram_gap + $sram_height}]

# The register block and its AHB bridge at the east end, over port 7. Its settings and status links to
# the middle are pipelined for that distance.
set east_names {{u_regs\W} {u_ahb\W}}
set east_box [list [expr {$die_width - 200}] $band_bottom $die_width $die_height]

# Each bank channel holds its own bank's request register alone, so that no other logic crowds the
# wires to the macros' pins. The read flags stay free, since they steer 1,024 gather gates.
set bank_names {u_bank%d\W+req_}

set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set routing_layers M2-M7
set layer_adjustment 0.25
