# Timing of a saved stage of the top at one corner and in one mode, with its clock figures

set corner $::env(TOP_CORNER)
foreach library $::env(TOP_LIBS_$corner) { read_liberty $library }
read_db $::env(TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]

# Parasitics of the stage
switch $::env(TOP_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef $::env(TOP_PARASITICS) }
}

set stem $::env(TOP_REPORT)
set block [ord::get_db_block]
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stem.setup.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $stem.setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stem.hold.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $stem.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt

# Cells, spine utilization and the SLVT share
# Taps count in the utilization only, fill and decap in neither.
set cells 0
set slvt 0
set area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match TAPCELL* [$master getName]]} { set tap_area [expr {$tap_area + $size}] }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + $size}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Clock arrival at the spine's registers, and at the tiles' pins
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
set report [open $stem.clock.txt w]
foreach clock {clk axi_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set ref [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $ref] || $ref eq "dfse_tile"} { continue }
        lappend times [list [arrival $pin] [get_full_name $pin]]
    }
    set times [lsort -real -index 0 $times]
    set sum 0.0
    foreach entry $times { set sum [expr {$sum + [lindex $entry 0]}] }
    set mean($clock) [expr {$sum / [llength $times]}]
    set skew($clock) [expr {[lindex $times end 0] - [lindex $times 0 0]}]
    puts $report [format "%s: %d registers, latency min %.1f mean %.1f max %.1f, skew %.1f ps (earliest %s, latest %s)" \
        $clock [llength $times] [lindex $times 0 0] $mean($clock) [lindex $times end 0] $skew($clock) \
        [lindex $times 0 1] [lindex $times end 1]]
}
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tile_pins [arrival [get_pins [$inst getName]/clk]] }
}
set tile_pins [lsort -real $tile_pins]
puts $report [format "tile clock pins: %d, arrival min %.1f max %.1f ps" [llength $tile_pins] [lindex $tile_pins 0] [lindex $tile_pins end]]

# Port registers against the mean arrival of their clock
set port_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin is_port]} { continue }
    set inst [get_property $pin instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[get_property $inst ref_name] eq "dfse_tile" || $clock_pin eq ""} { continue }
    lappend port_pins $clock_pin
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} { continue }
    set inst [get_property $pin instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[get_property $inst ref_name] eq "dfse_tile" || $clock_pin eq ""} { continue }
    lappend port_pins $clock_pin
}
set offsets {}
foreach pin [lsort -unique $port_pins] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    lappend offsets [list [expr {[arrival $pin] - $mean($clock)}] [get_full_name $pin]]
}
set offsets [lsort -real -index 0 $offsets]
set outside 0
foreach entry $offsets {
    if {abs([lindex $entry 0]) > 30.0} { incr outside }
}
puts $report [format "port registers: %d, offset from the mean %+.1f to %+.1f ps, %d beyond 30 ps (%s, %s)" \
    [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] $outside [lindex $offsets 0 1] [lindex $offsets end 1]]
close $report

set summary [open $stem.txt w]
puts $summary [format "SUMMARY corner=%s mode=%s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f cells=%d area_um2=%.1f spine_utilization_pct=%.1f slvt_pct=%.2f clk_latency=%.1f clk_skew=%.1f axi_latency=%.1f port_low=%+.1f port_high=%+.1f port_outside=%d" \
    $corner $::env(TOP_MODE) $setup $tns $hold $hold_tns $cells $area [expr {100.0 * ($area + $tap_area) / $row_area}] \
    [expr {100.0 * $slvt / $cells}] $mean(clk) $skew(clk) $mean(axi_clk) [lindex $offsets 0 0] [lindex $offsets end 0] $outside]
close $summary
