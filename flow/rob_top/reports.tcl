# PHY PORT TIMING
# Worst setup and hold slack of each PHY interface at both corners, in ps, into STAGE_phy.rpt and the log.
proc report_phy_ports {stage} {
    global reports_dir
    set groups [list \
        "tx outputs" to [get_ports {p*_tx_data[*] p*_tx_marker[*] p*_tx_valid}] \
        "tx_ready" from [get_ports p*_tx_ready] \
        "rx data" from [get_ports {p*_rx_data[*] p*_rx_marker[*]}]]
    set report [open $reports_dir/${stage}_phy.rpt w]
    foreach {name side ports} $groups {
        foreach corner {slow fast} {
            foreach delay {max min} {
                set path [lindex [find_timing_paths -$side $ports -path_delay $delay -corner $corner -sort_by_slack] 0]
                set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
                set end [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
                set line [format "%-6s %-11s %-5s %-5s wns %8s  at %s" $stage $name $corner \
                    [expr {$delay eq "max" ? "setup" : "hold"}] $slack $end]
                puts $report $line
                puts $line
            }
        }
    }
    close $report
}
