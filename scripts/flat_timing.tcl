# Flat timing of the top with its sixteen tiles at one corner
# Each level's final netlist and extracted SPEF, the tiles' by read_spef -path. Reports the worst
# setup and hold slack of the distribution paths (sample port and mid-spine registers to the tiles'
# input registers), of the reorder paths (tiles' output registers to the mid-spine and decision
# port registers) and of every path between registers, and fails when any of them misses.
#
# Paths from and to the block's ports are left to the top's own timing. The specification counts the
# port budgets from the mean clock arrival at the port registers; flat, the SDC's reference is the
# mean over every register, the tiles' million included, which lies about 70 ps later and is not the
# specification's budget.

set corner $::env(FLAT_CORNER)
foreach library $::env(FLAT_LIBS) { read_liberty $library }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dfse

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == dfse_tile" *]
if {[llength $tiles] != 16} {
    puts "FAIL [llength $tiles] tile instances, 16 expected"
    exit 1
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return "" }
    return [get_property [lindex $paths 0] slack]
}

# Path groups
set spine_sample [get_cells {u_sample_port.word_q* u_mid_spine.word_q*}]
set tile_inputs [get_pins -hierarchical */smp_data*]
set tile_outputs [get_pins -hierarchical */dec_data*]
set spine_decision [get_cells {u_collect.west_q* u_decision_port.*}]
if {[llength $spine_sample] == 0 || [llength $spine_decision] == 0 || [llength $tile_inputs] == 0} {
    puts "FAIL spine registers or tile pins not found"
    exit 1
}

# Register inputs: flops' and latches' data pins, and the clock gates' enables
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set register_inputs [concat [all_registers -data_pins] [get_pins -of_objects $gates -filter "name == ENA"]]
if {[llength $gates] == 0} {
    puts "FAIL no clock gates found"
    exit 1
}

set report [open $::env(FLAT_REPORT) w]
set failed 0
foreach {name from through to} [list \
    distribution $spine_sample $tile_inputs {} \
    reorder {} $tile_outputs $spine_decision \
    registers [all_registers -clock_pins] {} $register_inputs] {
    set options {}
    if {$from ne ""} { lappend options -from $from }
    if {$through ne ""} { lappend options -through $through }
    if {$to ne ""} { lappend options -to $to }
    set setup [worst max {*}$options]
    set hold [worst min {*}$options]
    if {$setup eq "" || $hold eq ""} {
        puts $report "$name: no path found"
        set failed 1
        continue
    }
    puts $report [format "%-12s corner %s  setup %+.1f ps  hold %+.1f ps" $name $corner $setup $hold]
    if {$setup < 0 || $hold < 0} { set failed 1 }
    report_checks -path_delay max {*}$options -fields {slew cap} -digits 1 >> $::env(FLAT_REPORT).paths
    report_checks -path_delay min {*}$options -fields {slew cap} -digits 1 >> $::env(FLAT_REPORT).paths
}
close $report
puts [exec cat $::env(FLAT_REPORT)]
puts [expr {$failed ? "FAIL flat timing at $corner" : "PASS flat timing at $corner"}]
exit $failed
