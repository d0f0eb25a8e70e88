# Scan flops and clock gate test enables

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
source [file join [file dirname [info script]] scan_common.tcl]

# Every flop becomes SDFHx1 of its own threshold, under its own name. The scan input stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} { continue }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates open for the whole shift
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} { continue }
    if {$old ne "NULL"} { $test_enable disconnect }
    $test_enable connect $scan_enable
    if {$old ne "NULL"} { remove_unread_driver $old }
}

utl::info FLW 901 "scan: $swapped flops replaced by SDFHx1, [llength $gates] clock gates on scan_en"
if {$swapped == 0} { utl::error FLW 902 "scan: no flop found to replace" }
