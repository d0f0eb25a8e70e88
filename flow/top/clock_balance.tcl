# Clock balance against the tiles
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

# Rounds of measure and delay
# The first round adds or removes buffers for the whole difference at the nominal step; later rounds
# take the step that the leaf's own chain changes gave, until the leaf lies within half a step of the
# target. A chain that an earlier stage built is found by its names. On global routes every round
# is routed again before it is measured.
set leaves {}
foreach inst [$::block getInsts] {
    if {![regexp {^clk_leaf_[a-z0-9]+$} [$inst getName]]} { continue }
    lappend leaves $inst
    set chain {}
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match [$inst getName]_delay* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set ::delay_chain([$inst getName]) $chain
}
set ::delay_count 0
foreach inst [$::block getInsts] {
    if {[regexp {^clk_leaf_\w+_delay(\d+)$} [$inst getName] -> index]} { set ::delay_count [expr {max($::delay_count, $index)}] }
}
array set step {}
array set first_arrival {}
array set first_chain {}
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -$::balance_parasitics
    set target [tile_target]
    set changed 0
    if {$::balance_parasitics eq "global_routing"} { global_route -start_incremental }
    foreach leaf $leaves {
        set name [$leaf getName]
        set pins [register_clock_pins [[$leaf findITerm Y] getNet]]
        set arrival [mean_arrival $pins]
        set chain [llength $::delay_chain($name)]
        if {$round == 1} {
            set first_arrival($name) $arrival
            set first_chain($name) $chain
            set step($name) $::env(TOP_CLOCK_DELAY_STEP)
        } elseif {$chain != $first_chain($name)} {
            set measured [expr {($arrival - $first_arrival($name)) / ($chain - $first_chain($name))}]
            if {$measured > 5.0} { set step($name) $measured }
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
    if {$changed} {
        global_connect
        detailed_placement
    }
    if {$::balance_parasitics eq "global_routing"} { global_route -end_incremental }
    if {!$changed} { break }
}
estimate_parasitics -$::balance_parasitics
