# Partition power grid
#
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on the M6
# straps, where the top's grid reaches them.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Every macro stands upright, so its M4 straps run across it and the core's
# M5 straps, which cross them every 2.16 um, take them up to M6.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}
