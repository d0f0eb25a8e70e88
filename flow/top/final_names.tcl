# Final database, DEF and netlist with net names apart from instance names
read_db $::env(TOP_DB)
source [file join [file dirname [info script]] net_names.tcl]
write_db $::env(TOP_FINAL).odb
write_def $::env(TOP_FINAL).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TOP_FINAL).v
