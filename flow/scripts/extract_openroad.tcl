# Wires of a final layout extracted by OpenROAD from its DEF, for the flat timing
# The layout tool's own extraction read the clock trunk to the sample port registers 20 to 30 ps
# faster at FF than sign-off's (run top 106), and OpenROAD's extraction gave sign-off's figures.
# One set of rules serves every corner.
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
# The extractor takes each via's resistance from the technology, where the LEF leaves it out: the
# platform's own values (its set_layer_rc -via lines, in kilo-ohms) go there first.
set handle [open $::env(EXTRACT_PLATFORM_RC)]
set vias 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
        incr vias
    }
}
close $handle
if {$vias == 0} {
    puts "FAIL no via resistance in $::env(EXTRACT_PLATFORM_RC)"
    exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RC_RULES)
write_spef $::env(EXTRACT_SPEF)
