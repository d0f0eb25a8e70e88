# Spine scan chains, stitched by location
# The spine's clk-domain flops follow the 32 tile chains, and its axi_clk-domain flops form chain 32.
# The RTL joins each half row's last tile to its scan_out pin; here a segment of spine flops is put
# between that tile and the pin, so that every tile input stays as the RTL wires it. Segments of a
# quarter of the spine (west or east, north or south of its centre line) lie in bands of equal count
# from south to north; each runs from the centre, where the last tiles and the scan pins are, out
# along the outer half of its band and back along the inner half. Every scan output leaves through
# an AND gate with scan_en, so that it stays low in functional operation, as the RTL ties it, and
# then a buffer of its own.

set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] .. scripts scan_common.tcl]

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set rows [$block getRows]
set spine_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock
set axi_clock [[$block findBTerm axi_clk] getNet]
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    if {[[$inst findITerm CLK] getNet] eq $axi_clock} {
        lappend axi_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# Synchronizers
# A first stage, whose D comes from a reset pin, must feed its second stage alone, so the second
# stage always follows it in the chain and no chain ends on it.
proc flop_behind {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} { return $inst }
        if {[regexp {^(BUF|INV)} $master]} {
            set next [flop_behind [[$inst findITerm Y] getNet]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}
array set ::follower {}
foreach port {rst_n axi_rst_n} {
    set first [flop_behind [[$block findBTerm $port] getNet]]
    if {$first eq ""} { utl::error FLW 931 "scan: no synchronizer behind $port" }
    set second [flop_behind [[$first findITerm QN] getNet]]
    if {$second eq ""} { utl::error FLW 932 "scan: no second stage behind [$first getName]" }
    set ::follower($first) $second
}
proc glue_followers {order} {
    upvar #0 follower follower
    set followers [lmap {first second} [array get follower] {set second}]
    set glued {}
    foreach inst $order {
        if {$inst in $followers} { continue }
        lappend glued $inst
        if {[info exists follower($inst)]} { lappend glued $follower($inst) }
    }
    return $glued
}

# Joins a list of flops into a chain from a net; returns the last flop's output net
proc stitch {from flops} {
    set previous $from
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    return $previous
}

# The net that a tile's output pin drives, behind the buffers between it and a port
proc tile_source_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return [list $net $inst] }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [tile_source_of [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

# Drives a scan output port from a net through an AND gate with scan_en and then a buffer of the
# port's own, both at the port's end of the spine
proc gate_scan_out {port from name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set old [$port getNet]
    $port disconnect
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$name]
    set gated [odb::dbNet_create $block scan_out_gated_$name]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$name]
    set buffered [odb::dbNet_create $block scan_out_buffered_$name]
    [$gate findITerm A] connect $from
    [$gate findITerm B] connect $::scan_enable
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $port connect $buffered
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    foreach inst [list $gate $buffer] {
        $inst setLocation [$pin_box xMin] $::spine_bottom
        $inst setPlacementStatus PLACED
    }
    remove_unread_driver $old
}
set ::scan_enable [[$block findBTerm scan_en] getNet]
set ::spine_bottom $spine_bottom

# Core segments
# The quarter of a chain comes from its last tile: west or east of the centre, north (R0) or south.
set quarters {}
for {set chain 0} {$chain < 32} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set source [tile_source_of [$port getNet]]
    if {$source eq ""} { utl::error FLW 933 "scan: scan_out\[$chain\] comes from no tile" }
    lassign $source net tile
    set side [expr {[lindex [centre_of $tile] 0] < $centre_x ? "west" : "east"}]
    set row [expr {[$tile getOrient] eq "R0" ? "north" : "south"}]
    dict lappend quarters "$side $row" [list $chain $port $net]
}

set lengths {}
dict for {quarter chains} $quarters {
    lassign $quarter side row
    set members {}
    foreach inst $core_flops {
        lassign [centre_of $inst] x y
        if {($x < $centre_x) != ($side eq "west")} { continue }
        if {($y >= $centre_y) != ($row eq "north")} { continue }
        lappend members [list $inst $x $y]
    }
    set members [lsort -integer -index 2 $members]
    set count [llength $members]
    set bands [llength $chains]
    set chains [lsort -integer -index 0 $chains]
    set outward [expr {$side eq "west" ? "-decreasing" : "-increasing"}]
    set inward [expr {$side eq "west" ? "-increasing" : "-decreasing"}]
    for {set band 0} {$band < $bands} {incr band} {
        lassign [lindex $chains $band] chain port net
        set first [expr {($band * $count) / $bands}]
        set last [expr {(($band + 1) * $count) / $bands - 1}]
        # Out along the half of the band nearer the tiles, back along the half nearer the centre line
        set band_members [lrange $members $first $last]
        set half [expr {[llength $band_members] / 2}]
        if {$row eq "north"} {
            set outer [lrange $band_members $half end]
            set inner [lrange $band_members 0 [expr {$half - 1}]]
        } else {
            set outer [lrange $band_members 0 [expr {$half - 1}]]
            set inner [lrange $band_members $half end]
        }
        set order [concat [lsort -integer $outward -index 1 $outer] [lsort -integer $inward -index 1 $inner]]
        set segment [glue_followers [lmap entry $order {lindex $entry 0}]]
        gate_scan_out $port [stitch $net $segment] $chain
        lappend lengths $chain:[llength $segment]
    }
}

# Chain 32
# Nearest neighbour from the pin through the AXI-domain flops
set port [$block findBTerm {scan_in[32]}]
set box [[lindex [$port getBPins] 0] getBBox]
set here [list [$box xMin] [$box yMin]]
set left $axi_flops
set order {}
while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $left {
        lassign [centre_of $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    set here [centre_of $inst]
}
set order [glue_followers $order]
set tail [stitch [$port getNet] $order]
lappend lengths 32:[llength $order]

# The RTL ties scan_out[32] low; the gate takes the tie's place.
gate_scan_out [$block findBTerm {scan_out[32]}] $tail 32

utl::info FLW 934 "scan: [llength $core_flops] clk and [llength $axi_flops] axi_clk flops in 33 chains, $lengths"
