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
    puts "Region $name holds $count registers named $patterns"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows [$block getRows]
set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set depth [expr {round($::env(TOP_PORT_REGION_DEPTH) * $dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {round($::env(TOP_CENTRE_REGION_WIDTH) * $dbu / 2)}]

register_region $block sample_ports $::env(TOP_SAMPLE_REGISTERS) \
    [list [$die xMin] $bottom [expr {[$die xMin] + $depth}] $top]
register_region $block decision_ports $::env(TOP_DECISION_REGISTERS) \
    [list [expr {[$die xMax] - $depth}] $bottom [$die xMax] $top]
register_region $block mid_spine $::env(TOP_CENTRE_REGISTERS) \
    [list [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] $top]
