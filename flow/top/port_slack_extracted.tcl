# Worst slack from each data input of the final top at one corner, on wires extracted by OpenROAD
# The layout tool's own extraction read the clock trunk to the sample port registers 20 to 30 ps
# faster at FF than sign-off's, so inputs that it gave 14 to 17 ps of hold missed by up to 5.3 ps
# at sign-off (run top 106). This session reads the DEF in OpenROAD, extracts its wires with the
# platform's rules and times them with OpenSTA, as sign-off does, and writes "PORT SLACK" lines.
foreach lef $::env(TOP_LEFS) { read_lef $lef }
foreach library $::env(TOP_LIBS) { read_liberty $library }
read_def $::env(TOP_DEF)
# The extractor takes each via's resistance from the technology, where the LEF leaves it out: the
# platform's own values (its set_layer_rc -via lines, in kilo-ohms) go there first.
set handle [open $::env(TOP_PLATFORM_RC)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
        puts "$via [[[ord::get_db_tech] findLayer $via] getResistance] ohm in the LEF, [expr {$kilo_ohms * 1000.0}] ohm set"
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
    }
}
close $handle
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RC_RULES)
write_spef $::env(TOP_SLACK_LIST).spef
read_spef $::env(TOP_SLACK_LIST).spef
# The SDC comes after the wires, since its budgets read the tree's arrivals.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set out [open $::env(TOP_SLACK_LIST) w]
set count 0
foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -path_delay $::env(TOP_DELAY) -from $port -sort_by_slack]
    if {[llength $paths]} {
        puts $out "[get_full_name $port] [get_property [lindex $paths 0] slack]"
        incr count
    }
}
close $out
if {$count == 0} {
    puts "FAIL no input path timed"
    exit 1
}
puts "PASS $count inputs timed"
