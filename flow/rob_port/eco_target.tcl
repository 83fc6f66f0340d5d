source [file join [file dirname [info script]] settings.tcl]

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [dict get $libs slow] {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design rob_port
set block [ord::get_db_block]
set scan_masters {}
set chains {}
source $build_dir/scan_structure.tcl

# SCAN FLOPS
# As at the floorplan, with the master that the routed layout has for the same register, so that no
# register changes its kind. A new register gets the scan twin of its size and threshold.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
        continue
    }
    set name [$inst getName]
    set scan_name SDF${edge}x${size}_ASAP7_75t_$vt
    if {[dict exists $scan_masters $name]} {
        set scan_name [dict get $scan_masters $name]
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    dict set flops $name $scan_flop
}

# CHAINS
# In the routed layout's order. A register that the ECO removed drops out of its chain, and a new one
# keeps its own output on its scan input, outside the chains.
dict for {index chain} $chains {
    set pin [$block findBTerm "scan_in\[$index\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $pin connect $net
    }
    foreach name [dict get $chain flops] {
        if {![dict exists $flops $name]} {
            continue
        }
        set scan_input [[dict get $flops $name] findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[[dict get $flops $name] findITerm QN] getNet]
    }

    lassign [dict get $chain clock] kind owner pin
    if {$kind eq "port"} {
        set clock_net [[$block findBTerm $owner] getNet]
    } else {
        set clock_net [[[$block findInst $owner] findITerm $pin] getNet]
    }
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $chain latch_master]] \
        [dict get $chain latch]]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net

    # The latch drives the buffer that synthesis left on scan_out, in place of its tie cell.
    set buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    set latch_net [odb::dbNet_create $block scan_chain${index}_tail]
    [$latch findITerm Q] connect $latch_net
    $buffer_input connect $latch_net
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
}

# SAVE
write_verilog $build_dir/target.v
