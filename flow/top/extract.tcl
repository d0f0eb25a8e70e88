# Extracted wires of the routed top for its stage reports, on a copy with net names apart from
# instance names
read_db $::env(TOP_DB)
source [file join [file dirname [info script]] net_names.tcl]
write_db $::env(TOP_NAMED_DB)
source [file join [file dirname [info script]] rc.tcl]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
