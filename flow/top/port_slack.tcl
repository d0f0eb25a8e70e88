# Worst slack from each data input of the final top at one corner: "PORT SLACK" lines
foreach library $::env(TOP_LIBS) { read_liberty $library }
read_db $::env(TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set out [open $::env(TOP_SLACK_LIST) w]
foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -path_delay $::env(TOP_DELAY) -from $port -sort_by_slack]
    if {[llength $paths]} { puts $out "[get_full_name $port] [get_property [lindex $paths 0] slack]" }
}
close $out
