# Top power grid
set input $::env(OUT_DIR)/floorplan.odb
source flow/setup.tcl

# Give M8 and M9 the extraction rules' resistance
# The kit's RC settings leave them out, which stops the grid's analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top's own cell grid and the mesh above it
# M5 and M6 feed the top's rows as in the slices, with M5 straps 2.7 um apart: at 5.4 um the top's rows dropped
# 3.9% against its share of 1.9%. M7 straps every 10.8 um join M6 below and M8 above. M8 and M9 form the mesh
# under the 50 um bumps, a pair of straps every 12.5 um, so that a bump pad of either net covers a strap of its
# own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the deck's cut spacing, so the cuts are spread to 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the deck's wire rules, so the cuts are spread to 114 nm.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 pins to the M7 straps over them
define_pdn_grid -name slices -macro -cells plhd_slice -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Join the history macros' M4 rails to the M5 straps over them
define_pdn_grid -name history -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid history -layers {M4 M5}

pdngen

write_db $out/pdn.odb
puts "pdn: wrote $out/pdn.odb"
