# Power of a layout stage at TT on the workload's activity, for judging a change before routing
#
# The database of a stage (placement, clock tree or global route) is timed with the TT cells and
# wires estimated from placement, with the project's SDC against the built tree. The activity is
# the one that sign-off's power check measured on the released layout's workload (its activity file,
# read here as data): every pin and port of this stage that has the same name takes that pin's toggle
# rate and duty, and the rest (cells that the stage inserted under other names) are propagated from
# them. The total, each instance's power and the stage's netlist go to POWER_STAGE_OUT.
foreach library $::env(POWER_LIBS) { read_liberty $library }
read_db $::env(POWER_DB)
source [file join [file dirname [info script]] rc.tcl]
set ::clock_tree_built [expr {$::env(POWER_TREE) ne "0"}]
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

if {[info exists ::env(POWER_VCD)]} {
    # A netlist synthesized anew keeps its registers' names but not its gates', so it is judged on a
    # dump of its own run of the workload (POWER_VCD, scope POWER_VCD_SCOPE).
    read_vcd -scope $::env(POWER_VCD_SCOPE) -nets $::env(POWER_VCD)
    puts "activity: from $::env(POWER_VCD)"
} elseif {![info exists ::env(POWER_ACTIVITY)]} {
    # No activity: only the stage's netlist is wanted, for a run of the workload
    puts "activity: none given, the timer's defaults"
} else {
    # The activity file is read as data: only its lines that set a pin's or port's rate and duty. Its
    # names are instance paths with '.' before the pin.
    namespace eval ::so {}
    set file [open $::env(POWER_ACTIVITY)]
    while {[gets $file line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} { eval $line }
    }
    close $file
    set matched 0
    set unmatched 0
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            lassign $::so::activity($name) density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
            incr matched
        } else {
            incr unmatched
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[info exists ::so::activity($name)]} {
            lassign $::so::activity($name) density duty
            set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
            incr matched
        }
    }
    puts "activity: $matched pins and ports take the workload's rate, $unmatched pins are not in it"
}

set stem $::env(POWER_STAGE_OUT)
report_power -digits 4 > $stem.txt
set out [open $stem.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $out [format "%s\t%s\t%g\t%g\t%g\t%g" [get_full_name $inst] $cell $internal $switching $leakage $total]
}
close $out
# The stage's netlist, for scripts/power_breakdown.py
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $stem.v
puts "POWER [exec grep -m1 ^Total $stem.txt]"
