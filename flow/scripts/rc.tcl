# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M4 and above, so its estimate takes M5's resistance, not the
# platform's blend of the lower layers.
set_wire_rc -clock -layer M5
