# Clock trunk of the top
# clk enters at the south centre and runs north through the centre channel to a root buffer at the
# spine's centre. From there a trunk that is mirror-symmetric about the centre branches to a tap at
# each tile column, which drives the two tile clock pins of the column. The spine's registers hang
# from the taps in groups by location (the centre group from the root), each behind a leaf driver
# whose net the tree builder then finishes. The leaves are later delayed by the tiles' own insertion
# delay (clock_balance.tcl). axi_clk gets a root buffer at the centre and one leaf.

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set ::trunk_buffer [$::db findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
set ::leaf_buffer [$::db findMaster $::env(TOP_CLOCK_LEAF_BUFFER)]
set ::repeater_distance $::env(TOP_CLOCK_REPEATER_DISTANCE)
set centre_width $::env(TOP_CLOCK_CENTRE_WIDTH)

set die [$::block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $::dbu}]
set rows [$::block getRows]
set spine_bottom [expr {[tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]] / double($::dbu)}]
set spine_top [expr {[tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]] / double($::dbu)}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

proc place_at {inst x y} {
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# A buffer at (x, y) whose input is on net from; returns its output net
proc add_buffer {master name from x y} {
        set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    return $net
}

# Repeaters from (x0, y) to (x1, y), the last at x1; returns the last net
proc drive_along {name from x0 x1 y} {
        set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $::repeater_distance)))}]
    set net $from
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set net [add_buffer $::trunk_buffer ${name}_$step $net $x $y]
    }
    return $net
}

proc centre_of {inst} {
        set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Sinks of clk: tile clock pins by column, spine registers and clock gates
set clock_net [[$::block findBTerm clk] getNet]
array set column_pins {}
array set column_x {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)\D*$} [$inst getName] -> tile
        set column [expr {$tile / 2}]
        lappend column_pins($column) $iterm
        lassign [$iterm getAvgXY] found x y
        lappend column_x($column) [expr {$x / double($::dbu)}]
    } else {
        lappend spine_sinks $iterm
    }
}
set columns [lsort -integer [array names column_pins]]
foreach column $columns {
    set xs $column_x($column)
    set column_x($column) [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}]
}

# The taps stand mirror-symmetric about the centre: column c and column 7 - c at the mean of their
# distances from it, so that both see the same wire.
set last [lindex $columns end]
foreach column $columns {
    set mirror [expr {$last - $column}]
    set offset [expr {(abs($column_x($column) - $centre_x) + abs($column_x($mirror) - $centre_x)) / 2}]
    set tap_x($column) [expr {$column_x($column) < $centre_x ? $centre_x - $offset : $centre_x + $offset}]
}

# Trunk: root at the spine centre, then halves, quarter points and column taps
foreach iterm [concat {*}[lmap column $columns {set column_pins($column)}] $spine_sinks] { $iterm disconnect }
set root [add_buffer $::trunk_buffer clk_root $clock_net $centre_x $centre_y]
set half_count [expr {[llength $columns] / 2}]
foreach side {west east} {
    set side_columns [expr {$side eq "west" ? [lrange $columns 0 [expr {$half_count - 1}]] : [lrange $columns $half_count end]}]
    set half_x [expr {([tcl::mathfunc::min {*}[lmap c $side_columns {set tap_x($c)}]] + [tcl::mathfunc::max {*}[lmap c $side_columns {set tap_x($c)}]]) / 2}]
    set half_net [drive_along clk_${side} $root $centre_x $half_x $centre_y]
    foreach pair [list [lrange $side_columns 0 1] [lrange $side_columns 2 3]] {
        set pair_x [expr {($tap_x([lindex $pair 0]) + $tap_x([lindex $pair 1])) / 2}]
        set pair_name clk_pair[lindex $pair 0]
        set pair_net [drive_along $pair_name $half_net $half_x $pair_x $centre_y]
        foreach column $pair {
            set tap_net [drive_along clk_tap$column $pair_net $pair_x $tap_x($column) $centre_y]
            foreach iterm $column_pins($column) { $iterm connect $tap_net }
            set tap($column) $tap_net
        }
    }
}

# Spine register groups
# Registers within half the centre width of the centre hang from the root, the others from the
# nearest column tap, and clock gates from the root.
array set group {}
set leaf_nets {}
foreach iterm $spine_sinks {
    lassign [centre_of [$iterm getInst]] x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        # A clock gate and its registers form a group of their own, since the gate's delay would
        # otherwise split its group in two.
        lappend group(gate) $iterm
        continue
    }
    if {abs($x - $centre_x) <= $centre_width / 2} {
        lappend group(centre) $iterm
        continue
    }
    set nearest [lindex $columns 0]
    foreach column $columns {
        if {abs($x - $tap_x($column)) < abs($x - $tap_x($nearest))} { set nearest $column }
    }
    lappend group($nearest) $iterm
}
foreach name [array names group] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group($name) {
        lassign [centre_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group($name)]
    set from [expr {$name in {centre gate} ? $root : $tap($name)}]
    set leaf [add_buffer $::leaf_buffer clk_leaf_$name $from [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach iterm $group($name) { $iterm connect $leaf }
    lappend leaf_nets [$leaf getName]
    utl::info FLW 951 "clock: group $name, $count sinks"
}

# Gated clock of the mid-spine register, named for the tree builder
foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gated [[$inst findITerm GCLK] getNet]
    $gated rename clk_gated_[string map {. _ / _} [$inst getName]]
    $gated setSigType CLOCK
    lappend leaf_nets [$gated getName]
    utl::info FLW 952 "clock: gate [$inst getName] drives [$gated getName]"
}

# axi_clk: root at the centre, one leaf
set axi_net [[$::block findBTerm axi_clk] getNet]
set axi_sinks [lmap iterm [$axi_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $axi_sinks { $iterm disconnect }
set axi_root [add_buffer $::trunk_buffer axi_clk_root $axi_net $centre_x [expr {$centre_y - 2}]]
set sum_x 0.0
set sum_y 0.0
foreach iterm $axi_sinks {
    lassign [centre_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set axi_leaf [add_buffer $::leaf_buffer clk_leaf_axi $axi_root [expr {$sum_x / [llength $axi_sinks]}] [expr {$sum_y / [llength $axi_sinks]}]]
foreach iterm $axi_sinks { $iterm connect $axi_leaf }
lappend leaf_nets [$axi_leaf getName]
utl::info FLW 953 "clock: axi_clk leaf, [llength $axi_sinks] sinks"

# The tree builder works on the leaf nets alone, so that the trunk stays as placed.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
global_connect
