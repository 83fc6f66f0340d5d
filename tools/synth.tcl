# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only. LVT comes first, so flops and clock buffers are LVT, and RVT and SLVT are there for
# sizing. The macro view is read last, because the first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, so a flop mapped to them could not be swapped for scan after the
# floorplan. The asynchronous DFFASRHQNx1 stays usable for the reset synchronizers, which are left out of
# the chains. The flops and latches that synthesis infers come from LVT alone.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN RULES
# Registers are kept one for one with the RTL, in the polarity written, so that the sign-off RTL check
# and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Modules are optimized across their borders and then written flat, with every cell named under the path
# of its module, so that layout scripts can find a unit's cells by instance name.
set_keep_hierarchy -all -across
set_flatten_separator /

# READ AND LINK
read_rtl -top $top -include rtl {*}$::env(SYNTH_RTL)
foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort medium -stages $out/stages

# REPORTS AND NETLIST
report_cell_usage > $out/reports/synth_cells.rpt
report_design_area > $out/reports/synth_area.rpt
report_checks -path_count 20 -format full > $out/reports/synth_paths.rpt
report_wns > $out/reports/synth_wns.rpt
report_tns >> $out/reports/synth_wns.rpt
write_netlist -flat -paths $out/synth.v

# A black box is hardened at one parameter set, and the router's Verilog reader takes no parameter
# override on a cell, so the overrides are dropped from its instances.
if {[llength $::env(SYNTH_BLACKBOX)]} {
    set file [open $out/synth.v]
    set netlist [read $file]
    close $file
    foreach module $::env(SYNTH_BLACKBOX) {
        regsub -all "\\m$module #\\((\\.\\w+\\(\[^()\]*\\),? *)+\\) " $netlist "$module " netlist
    }
    set file [open $out/synth.v w]
    puts -nonewline $file $netlist
    close $file
}
