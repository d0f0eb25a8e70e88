# Power grid
# The spine's rails rise through M5 and M6 to M7. M6 straps stay sparse, because the spine's buses
# run east-west on M4 and M6. M7, M8 and M9 straps cover the whole die, and M7 lands on the tiles' M6
# supply pins. M8 and M9 carry power only.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
# M8 and M9 carry each bump's current sideways to the tiles. With straps of 1.6 um every 25 um, the
# static drop was 2.55% (VDD) and 2.67% (VSS) against the top's 2.5% share, peaking over the tiles
# between the bump rows. Straps of 1.8 um, under the deck's 2 um width limit, every 12.5 um give
# each rail 2.25 times the copper on both layers.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 4.45 -pitch 12.5 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 4.45 -pitch 12.5 -offset 6.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays stand closer than the deck allows on V8.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
define_pdn_grid -macro -cells dfse_tile -name tiles -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
