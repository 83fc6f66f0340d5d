foreach {name value} {THREADS 4 PORT_BUILD build/rob_port TOP_BUILD build/rob_top PORT_VIEWS build/rob_port/views} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/$::env(CHECK_LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST_OUT)
