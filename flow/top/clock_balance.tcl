# Clock balance and timing repair behind the tree
# A tile's registers are clocked its own insertion delay after its clock pin (the tile Liberty's
# clock tree path), so every spine leaf is delayed by a chain of buffers at its driver until its
# registers' mean arrival equals that of the tiles' registers. axi_clk's leaf is then delayed to the
# same arrival, because transfers between the two clocks are timed as synchronous paths.

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set ::delay_buffer [$::db findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Tile insertion delay from the tile's slow-corner Liberty at a clock pin slew, late rising edge
proc tile_insertion {slew} {
    set library [open $::env(TOP_TILE_LIB)]
    set text [read $library]
    close $library
    set start [string first "max_clock_tree_path" $text]
    regexp -start $start {cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"} $text -> template values
    regexp "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]*)\"" $text -> slews
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set i 1} {$i < [llength $slews] - 1} {incr i} {
        if {$slew <= [lindex $slews $i]} { break }
    }
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set v0 [lindex $values [expr {$i - 1}]]
    set v1 [lindex $values $i]
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

proc late_arrival {pin} { get_property $pin arrival_max_rise }

# Clock pins of the registers behind a clock net, through buffers, inverters and gates
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[register_clock_pins [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
    expr {$sum / [llength $pins]}
}

# Target: the tiles' registers
proc tile_target {} {
    set sum 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set pin [get_pins [$inst getName]/clk]
        set slew [get_property $pin slew_max_rise]
        set sum [expr {$sum + [late_arrival $pin] + [tile_insertion $slew]}]
        incr count
    }
    expr {$sum / $count}
}

# Delay chains in front of the leaf drivers
# delay_chain(LEAF) lists the chain's buffers from the leaf driver back towards the tap.
proc add_delay {driver count} {
    set input [$driver findITerm A]
    set from [$input getNet]
    lassign [$driver getLocation] x y
    $input disconnect
    for {set step 0} {$step < $count} {incr step} {
        set name [$driver getName]_delay[incr ::delay_count]
        set inst [odb::dbInst_create $::block $::delay_buffer $name]
        set net [odb::dbNet_create $::block $name]
        $net setSigType CLOCK
        [$inst findITerm A] connect $from
        [$inst findITerm Y] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set from $net
        set ::delay_chain([$driver getName]) [linsert $::delay_chain([$driver getName]) 0 $inst]
    }
    $input connect $from
}

proc remove_delay {driver count} {
    set input [$driver findITerm A]
    for {set step 0} {$step < $count && [llength $::delay_chain([$driver getName])] > 0} {incr step} {
        set inst [lindex $::delay_chain([$driver getName]) 0]
        set ::delay_chain([$driver getName]) [lrange $::delay_chain([$driver getName]) 1 end]
        set from [[$inst findITerm A] getNet]
        set net [[$inst findITerm Y] getNet]
        $input disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $input connect $from
    }
}
set ::delay_count 0

# Rounds of measure and delay
# The first round adds buffers for the shortfall at the nominal step; later rounds take the step
# that the leaf's own chain gave, and add or remove buffers until the leaf is within half a step.
set leaves {}
foreach inst [$::block getInsts] {
    if {[string match clk_leaf_* [$inst getName]]} {
        lappend leaves $inst
        set ::delay_chain([$inst getName]) {}
    }
}
array set step {}
array set start {}
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set target [tile_target]
    set changed 0
    foreach leaf $leaves {
        set name [$leaf getName]
        set pins [register_clock_pins [[$leaf findITerm Y] getNet]]
        set arrival [mean_arrival $pins]
        set chain [llength $::delay_chain($name)]
        if {$round == 1} {
            set start($name) $arrival
            set step($name) $::env(TOP_CLOCK_DELAY_STEP)
        } elseif {$chain > 0} {
            set step($name) [expr {max(5.0, ($arrival - $start($name)) / $chain)}]
        }
        set count [expr {int(floor(($target - $arrival) / $step($name) + 0.5))}]
        utl::info FLW 961 [format "clock round %d: %s %d registers, mean %.1f ps, target %.1f ps, chain %d, step %.1f ps, change %+d" \
            $round $name [llength $pins] $arrival $target $chain $step($name) $count]
        if {$count > 0} {
            add_delay $leaf $count
            set changed 1
        } elseif {$count < 0 && $chain > 0} {
            remove_delay $leaf [expr {-$count}]
            set changed 1
        }
    }
    if {!$changed} { break }
    global_connect
    detailed_placement
}

# Timing repair against the tree
# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before repair.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
