# Cells that repair puts into a register region join that region
# Repair places a new buffer beside its driver, inside a register region, but only the region's
# members may stay there, so detailed placement would pack all of them into a strip against the
# region's edge. The sample port region's 600 output buffers then overflowed global routing there.
# As members they spread over the region.

set block [ord::get_db_block]
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set joined 0
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
            if {[string match TAPCELL* [[$inst getMaster] getName]]} { continue }
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
    utl::info FLW 971 "region [$region getName]: $joined cells joined"
}
