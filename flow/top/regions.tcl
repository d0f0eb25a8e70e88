# Port registers
# The sample port registers sit at the west end and the decision port registers at the east end, in
# regions as deep as the spine, because the sample pins leave about 300 ps to the first flop.

proc port_region {block name pattern box} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            $group addInst $inst
            incr count
        }
    }
    puts "Region $name holds $count registers named $pattern"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set rows [$block getRows]
set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set depth [expr {round($::env(TOP_PORT_REGION_DEPTH) * [$block getDbUnitsPerMicron])}]

port_region $block sample_ports $::env(TOP_SAMPLE_REGISTERS) \
    [list [$die xMin] $bottom [expr {[$die xMin] + $depth}] $top]
port_region $block decision_ports $::env(TOP_DECISION_REGISTERS) \
    [list [expr {[$die xMax] - $depth}] $bottom [$die xMax] $top]
