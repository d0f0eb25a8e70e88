# Register regions
# The sample port registers sit at the west end and the decision port registers at the east end,
# because the sample pins leave about 300 ps to the first flop. The mid-spine registers, which
# carry samples to the east half and the west half's decisions to the east, sit at the centre,
# so that each half's wires to and from the tiles are equally long.

proc register_region {block name patterns box} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    # The gate in front of each register and the inverter behind its inverted output go with it.
    # Outside the region they would be packed against its edge, where the sample port's 1,200
    # gates overflowed global routing.
    set gates 0
    foreach inst [$group getInsts] {
        if {[$inst findITerm D] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        if {$data eq "NULL" || $output eq "NULL"} continue
        foreach iterm [$data getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [$driver getGroup] eq "NULL" && [llength [$data getITerms]] == 2} {
                $group addInst $driver
                incr gates
            }
        }
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [$load getGroup] eq "NULL" && [string match INV* [[$load getMaster] getName]]} {
                $group addInst $load
                incr gates
            }
        }
    }
    puts "Region $name holds $count registers named $patterns and $gates gates beside them"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows [$block getRows]
set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set depth [expr {round($::env(TOP_PORT_REGION_DEPTH) * $dbu)}]
set sample_depth [expr {round($::env(TOP_SAMPLE_REGION_DEPTH) * $dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {round($::env(TOP_CENTRE_REGION_WIDTH) * $dbu / 2)}]

register_region $block sample_ports $::env(TOP_SAMPLE_REGISTERS) \
    [list [$die xMin] $bottom [expr {[$die xMin] + $sample_depth}] $top]
register_region $block decision_ports $::env(TOP_DECISION_REGISTERS) \
    [list [expr {[$die xMax] - $depth}] $bottom [$die xMax] $top]
register_region $block mid_spine $::env(TOP_CENTRE_REGISTERS) \
    [list [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] $top]
