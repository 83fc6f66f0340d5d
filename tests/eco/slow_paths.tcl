source flow/rob_port/settings.tcl

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_TEST_ROUTE)/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# THRESHOLD SWAPS
# The logic of the worst setup paths goes to regular threshold, and every cell of the worst hold paths at
# the fast corner, registers too, to super-low threshold. The masters keep their outline and pins, so the
# wires still fit and the layout misses both setup and hold.
proc swap_path_cells {paths suffix flops} {
    set swapped 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$suffix" name] || $name eq $master} {
                continue
            }
            set new [[ord::get_db] findMaster $name]
            if {$new ne "NULL" && ($flops || ![regexp {^(S?DF|DLL)} $master])} {
                $inst swapMaster $new
                incr swapped
            }
        }
    }
    return $swapped
}
set setup_paths [find_timing_paths -corner slow -path_delay max -group_path_count 40 -sort_by_slack]
set hold_paths [find_timing_paths -corner fast -path_delay min -group_path_count 200 -sort_by_slack]
puts "cells swapped to RVT on setup paths: [swap_path_cells $setup_paths R 0]"
puts "cells swapped to SLVT on hold paths: [swap_path_cells $hold_paths SL 1]"

# SAVE
write_db $::env(ECO_TEST_BUILD)/route.odb
write_def $::env(ECO_TEST_BUILD)/route.def
