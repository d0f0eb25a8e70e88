# Clock tree at one corner: clock gates, skew, latency and slew at the registers, port registers

set corner $::env(TILE_CORNER)
foreach library $::env(TILE_LIBS_$corner) { read_liberty $library }
read_db $::env(TILE_DB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
switch $::env(TILE_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        # Timing sees extracted wires only once they come back through SPEF.
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(TILE_REPORT).spef
        read_spef $::env(TILE_REPORT).spef
        file delete $::env(TILE_REPORT).spef
    }
    default { read_spef $::env(TILE_PARASITICS) }
}

set block [ord::get_db_block]
set port_window 30.0
set report [open $::env(TILE_REPORT) w]

# Registers behind a net of the clock network, through its buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } elseif {![string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $inst
        }
    }
    return $sinks
}

# Port behind a net, through buffers and inverters; a leading ~ marks an odd number of inverters
proc driving_port {net {inverted 0}} {
    set mark [expr {$inverted ? "~" : ""}]
    foreach bterm [$net getBTerms] { return $mark[$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} { return $mark[$inst getName] }
        return [driving_port [[$inst findITerm A] getNet] [expr {$inverted ^ [string match INV* $master]}]]
    }
    return "(none)"
}

# Clock arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Clock gates
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
puts $report "Clock gates: [llength $gates]"
set gated 0
set lines {}
foreach gate $gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    incr gated [llength $sinks]
    set test_enable [driving_port [[$gate findITerm SE] getNet]]
    lappend lines [format "  %-48s %5d registers  SE %s" [$gate getName] [llength $sinks] $test_enable]
}
puts $report "Registers behind gates: $gated"
puts $report [join [lsort -dictionary $lines] "\n"]
puts $report ""

# Tree cells
# Every buffer or inverter that drives a clock net belongs to the tree.
set tree_cells 0
set tree_area 0.0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            incr tree_cells
            set tree_area [expr {$tree_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
}

# Latency and slew at every register
set times {}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} { continue }
    set time [arrival $pin]
    lappend times [list $time [get_full_name $pin]]
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
set times [lsort -real -index 0 $times]
set count [llength $times]
set sum 0.0
foreach entry $times { set sum [expr {$sum + [lindex $entry 0]}] }
set mean [expr {$sum / $count}]
lassign [lindex $times 0] earliest earliest_pin
lassign [lindex $times end] latest latest_pin

puts $report "Corner $corner, clock clk, $count registers, times in ps"
puts $report [format "Latency min %.1f  mean %.1f  max %.1f" $earliest $mean $latest]
puts $report [format "Skew %.1f  (earliest %s, latest %s)" [expr {$latest - $earliest}] $earliest_pin $latest_pin]
puts $report [format "Slew at register clock pins, worst %.1f at %s" $worst_slew $worst_slew_pin]
puts $report [format "Tree cells %d (%.1f um2), clock nets %d" $tree_cells $tree_area $clock_nets]
puts $report ""

# Port registers against the mean arrival, scan chain ends included
set port_pins {}
foreach pin [get_fanout -from [get_ports {rst smp_* coef_* scan_in*}] -endpoints_only -flat] {
    if {[get_property $pin is_port]} { continue }
    lappend port_pins [get_pin [get_full_name [get_property $pin instance]]/CLK]
}
foreach pin [get_fanin -to [get_ports {dec_* scan_out*}] -startpoints_only -flat] {
    if {[get_property $pin is_port]} { continue }
    lappend port_pins [get_pin [get_full_name [get_property $pin instance]]/CLK]
}
set offsets {}
foreach pin [lsort -unique $port_pins] {
    lappend offsets [list [expr {[arrival $pin] - $mean}] [get_full_name $pin]]
}
set offsets [lsort -real -index 0 $offsets]
set outside 0
foreach entry $offsets {
    if {abs([lindex $entry 0]) > $port_window} { incr outside }
}
lassign [lindex $offsets 0] low low_pin
lassign [lindex $offsets end] high high_pin
puts $report "Port registers: [llength $offsets], offset from the mean arrival"
puts $report [format "  earliest %+.1f at %s" $low $low_pin]
puts $report [format "  latest   %+.1f at %s" $high $high_pin]
puts $report [format "  beyond %.0f ps: %d" $port_window $outside]
puts $report ""

# Scan enable tree
# Buffers and inverters behind scan_en, the deepest level and the largest fanout of any of its nets
proc enable_tree {net depth} {
    global tree
    set tree(depth) [expr {max($tree(depth), $depth)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            incr tree(buffers)
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { enable_tree [$output getNet] [expr {$depth + 1}] }
            }
        } else {
            incr tree(pins)
        }
    }
    set tree(fanout) [expr {max($tree(fanout), $loads)}]
}
array set tree {buffers 0 depth 0 fanout 0 pins 0}
enable_tree [[$block findBTerm scan_en] getNet] 0
puts $report "Scan enable: $tree(pins) pins behind $tree(buffers) buffers and inverters, $tree(depth) levels, largest fanout $tree(fanout)"
puts $report ""

puts $report [format "SUMMARY corner=%s registers=%d gates=%d latency_mean=%.1f skew=%.1f slew=%.1f port_low=%+.1f port_high=%+.1f port_outside=%d" \
    $corner $count [llength $gates] $mean [expr {$latest - $earliest}] $worst_slew $low $high $outside]
close $report
