source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $::env(ECO_FROZEN)/route.odb
set block [ord::get_db_block]

# CLOCK ROOT
# The net that the tree builder buffered, found from a sink through the tree's buffers: a port, or the
# output of the cell that ends the tree (the lane clock mux).
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        set master [[$driver getInst] getMaster]
        if {[regexp {^INV} [$master getName]]} {
            error "inverted clock on the way to [[$iterm getInst] getName]"
        }
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            return [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# SCAN STRUCTURE
# What the routed layout has that synthesis does not: the scan flops' masters, and each chain's order,
# lockup latch and clock, by register name, so that the ECO's netlist can be given the same.
set structure [open $build_dir/scan_structure.tcl w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        puts $structure [list dict set scan_masters [$inst getName] $master]
    }
}
for {set chain 0} {$chain < 12} {incr chain} {
    lassign [chain_flops $block $chain] flops latch
    puts $structure [list dict set chains $chain [dict create flops [lmap flop $flops {$flop getName}] \
        latch [$latch getName] latch_master [[$latch getMaster] getName] \
        clock [clock_root [$latch findITerm CLK]]]]
}
close $structure
