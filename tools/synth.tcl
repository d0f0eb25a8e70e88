# gatesyn script for one hardened level: gatesyn synth.tcl NAME=VALUE ...
# Words: top, files, sdc, out, threads, params (NAME=VALUE pairs for the top), libs (Liberty files, LVT first)
foreach word $argv {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    set option($key) $value
}
set out $option(out)
file mkdir $out

# Libraries
# LVT comes first and sets the units. SLVT counts as larger by its leakage price, so it is taken only
# where a path needs it.
read_liberty {*}$option(libs)
read_lef {*}$option(lefs)
set_thread_count $option(threads)
set_layout_estimate -figures [list leak_price $option(leak_price)]

# Cells barred from the netlist
# DFFHQx4 has no scan twin and DFFHQNx2/x3 none of one size, so every flop maps to DFFHQNx1, which the
# layout swaps for SDFHx1. Clock gates come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Design
set parameters {}
foreach pair $option(params) { lappend parameters -parameter $pair }
read_rtl -top $option(top) {*}$parameters {*}$option(files)

# Registers as written
# Keep every register of the RTL, constant and equal ones too, and store true values, so that
# sign-off's register-by-register check against the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $option(sdc)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/$option(top).v
