# Tile pins on the south edge, which faces the spine in both rows

set block [ord::get_db_block]
set die [$block getDieArea]
set west [ord::dbu_to_microns [$die xMin]]
set east [ord::dbu_to_microns [$die xMax]]
set south [ord::dbu_to_microns [$die yMin]]
set middle [expr {($west + $east) / 2}]
set corner 1.0

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# Spreads a group's pins evenly over a stretch of the edge, in bus order, on M3 and M5 in turn.
proc place_group {names from to south} {
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "M5" : "M3"}]
        set x [expr {$from + ($index + 0.5) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $south] -force_to_die_boundary
        incr index
    }
}

# Interfaces from west to east
# Samples take the west half, as the spine brings them from its west end. Clock, reset and scan enable
# sit at the middle, and coefficients, decisions and scan share the east half by pin count.
set samples [port_names {smp_*}]
set control [port_names {rst clk scan_en}]
set control_width 1.0
place_group $samples [expr {$west + $corner}] [expr {$middle - $control_width / 2}] $south
place_group $control [expr {$middle - $control_width / 2}] [expr {$middle + $control_width / 2}] $south

set east_groups [list [port_names {coef_*}] [port_names {dec_*}] [port_names {scan_in* scan_out*}]]
set east_count 0
foreach group $east_groups { incr east_count [llength $group] }
set start [expr {$middle + $control_width / 2}]
set span [expr {$east - $corner - $start}]
foreach group $east_groups {
    set end [expr {$start + $span * [llength $group] / $east_count}]
    place_group $group $start $end $south
    set start $end
}

set placed [expr {[llength $samples] + [llength $control] + $east_count}]
set ports 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} { utl::error FLW 921 "pins: $placed of $ports ports belong to an interface group" }
