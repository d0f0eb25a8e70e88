# Picture of the routed top from its final DEF: the sixteen tiles as blocks and the spine's signal
# and clock wires, without the power grid or fill
foreach lef $::env(TOP_IMAGE_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)
set options {}
foreach {control value} {{Nets/Power} false {Nets/Ground} false {Misc/Instances/Names} false} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 1.5 {*}$options $::env(TOP_IMAGE)
