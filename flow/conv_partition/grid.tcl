# Partition power grid
#
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on the M6
# straps, where the top's grid reaches them. The feature macros' own M4
# straps join the core's M5 straps that cross them.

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

# Macro instances by kind, as exact patterns
proc macro_patterns {kind} {
  set patterns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$kind* [$inst getName]]} {
      set name [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} [$inst getName]]
      lappend patterns "^$name\$"
    }
  }
  return $patterns
}

# Feature macros
define_pdn_grid -name feature_macros -macro -instances [macro_patterns feature] -halo 2.0
add_pdn_connect -grid feature_macros -layers {M4 M5}

# The weight macros lie on their side, so their M4 straps run upright and
# no core strap crosses them. M5 straps laid on every fourth pair of them
# take them up to the core's M6 straps. The macro's straps are 0.096 um
# wide and 0.768 um apart, VSS first: 0.192 um into the macro turned R90
# and 0.768 um into one turned R270.
foreach {orient offset} {R90 0.18 R270 0.756} {
  define_pdn_grid -name weight_macros_$orient -macro -instances [macro_patterns weight] \
    -orient $orient -halo 2.0
  add_pdn_stripe -grid weight_macros_$orient -layer M5 -width 0.12 -spacing 0.264 \
    -pitch 3.072 -offset $offset -starts_with GROUND
  add_pdn_connect -grid weight_macros_$orient -layers {M4 M5}
  add_pdn_connect -grid weight_macros_$orient -layers {M5 M6}
}
