# Slice power grid
set input $::env(OUT_DIR)/floorplan.odb
source flow/setup.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid with its pins on M6
# M6 straps stand 5.4 um apart, so the top's M7 straps find an M6 pin of each net every 5.4 um. M5 straps stand
# 2.7 um apart, since at 5.4 um the rails between them dropped 0.66% against the slice's 0.5% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the banks' M4 rails to the M5 straps above them
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $out/pdn.odb
puts "pdn: wrote $out/pdn.odb"
