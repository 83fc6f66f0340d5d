# ROUTE CHECK
# The open router's checker reads the routed DEF with the technology LEF's rules, as sign-off's routing
# check does. The layout tool's own check passed run 013's top where this reading found 419 faults.
proc check_failed {reason} {
    puts "CHECK route_rules FAIL $reason"
    exit 1
}

if {[catch {

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(CHECK_LEFS)]] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The checker works in tiles of seven global cells. Cells of 2.43 um keep a tile near 17 um.
set dbu [$block getDbUnitsPerMicron]
if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {int(17.0 / 7 * $dbu)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# STRIPS
# A check of the whole top at once ran out of the machine's memory, so the die is read in upright strips.
# Each strip is checked with a margin on both sides, and a marker counts in the strip that holds its
# lower left corner, since shapes cut at a box edge can give false markers there.
set strip_width [expr {round(50.0 * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]
set report [open $::env(CHECK_REPORT) w]
set markers 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $strip_width} {
    set box [list [expr {max([$die xMin], $x - $margin)}] [$die yMin] \
        [expr {min([$die xMax], $x + $strip_width + $margin)}] [$die yMax]]
    set strip_file $::env(CHECK_REPORT).strip
    drt::check_drc -box $box -output_file $strip_file
    set in [open $strip_file]
    set lines [split [read $in] \n]
    close $in
    set entry {}
    foreach line [concat $lines [list "violation type: end"]] {
        if {[string match "violation type:*" $line]} {
            if {[llength $entry] && [regexp {bbox = \(([-0-9.]+),} [join $entry] -> left]} {
                set left [expr {round($left * $dbu)}]
                if {$left >= $x && $left < $x + $strip_width} {
                    puts $report [join $entry \n]
                    incr markers
                }
            } elseif {[llength $entry]} {
                error "unread marker in strip at x = [expr {$x / double($dbu)}] um: [join $entry]"
            }
            set entry {}
        }
        if {[string trim $line] ne ""} {
            lappend entry $line
        }
    }
    file delete $strip_file
}
close $report

} message]} {
    check_failed "cannot run: $message"
}
puts "route check markers: $markers"
if {$markers > 0} {
    check_failed "$markers markers, listed in $::env(CHECK_REPORT)"
}
puts "CHECK route_rules PASS"
