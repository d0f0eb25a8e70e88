# Tiles first, then the pins, which take the spine's span from the placed tiles
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers $::env(TOP_PIN_LAYERS_H) -ver_layers $::env(TOP_PIN_LAYERS_V) {*}$::env(TOP_PIN_SPACING)
