# Hand-off constraints of a final layout, at one corner and in one mode, in OpenROAD from its DEF and
# the SPEF of OpenROAD's extraction, as sign-off times it.
#
# With HANDOFF_RAW set, the session reads the project's SDC, writes it back with write_sdc (every
# command resolved to the layout's objects, the sourced file gone), and lists the clock arrival of
# each register that a port budget counts from (its -reference_pin): scripts/handoff_sdc.py folds
# that arrival into the budget as a number. In every session the worst setup and hold slack of each
# port group is written to HANDOFF_SLACK, so that the project's SDC and the hand-off SDC can be
# compared on the same layout.
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
# The SDC comes after the wires, since the project's budgets read the tree's arrivals.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {[info exists ::env(HANDOFF_RAW)]} {
    set_propagated_clock [all_clocks]
}

# The clock arrival at a register's clock pin, rising edge, latest (max) or earliest (min), in ps, as
# the timer holds it in this session (derates and parasitics applied)
proc clock_arrival {pin_name side} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
        set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} { error "no clock arrival at $pin_name" }
    return $found
}

if {[info exists ::env(HANDOFF_RAW)]} {
    write_sdc -no_timestamp -digits 4 $::env(HANDOFF_RAW)
    set pins {}
    set raw [open $::env(HANDOFF_RAW)]
    foreach line [split [read $raw] "\n"] {
        if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name] && $name ni $pins} {
            lappend pins $name
        }
    }
    close $raw
    set out [open $::env(HANDOFF_REFERENCES) w]
    foreach name $pins {
        puts $out [format "REFERENCE pin=%s late=%.4f early=%.4f" $name [clock_arrival $name max] [clock_arrival $name min]]
    }
    close $out
}

# Port groups: each bus or single port by its name, inputs and outputs apart, clocks left out
set groups {}
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        regsub {\[[0-9]+\]$} $name {} base
        dict lappend groups "$direction $base" $name
    }
}

set out [open $::env(HANDOFF_SLACK) w]
dict for {key names} $groups {
    lassign $key direction base
    set ports [get_ports $names]
    set slacks {}
    foreach side {max min} {
        if {$direction eq "in"} {
            set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend slacks [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
    }
    puts $out [format "SLACK corner=%s mode=%s direction=%s group=%s setup=%s hold=%s" $::env(HANDOFF_CORNER) \
        $::env(HANDOFF_MODE) $direction $base {*}$slacks]
}
close $out
puts "wrote $::env(HANDOFF_SLACK)"
