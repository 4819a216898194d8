# Top test-mode nets
set input $::env(OUT_DIR)/placed.odb
source flow/setup.tcl
read_sdc constraints/$level/func.sdc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
estimate_parasitics -placement

# Repair the test-mode register's nets
# The functional SDC holds the TAP's test-mode bits by case analysis, so repair_design leaves their nets unbuffered,
# while sign-off still checks the slew at the clock gates' SE pins that they reach (2 ns in an earlier run).
set test_pins [get_pins {u_tap.test_mode[0]*/QN u_tap.test_mode[1]*/QN}]
if {[llength $test_pins] != 2} {
  error "top placement: found [llength $test_pins] test-mode register outputs, expected 2"
}
unset_case_analysis $test_pins
repair_design
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the test-mode nets
foreach pin $test_pins {
  set net [get_nets -of_objects $pin]
  puts "top placement: [get_full_name $pin] drives [llength [get_pins -of_objects $net -filter {direction == input}]] pins"
}
report_check_types -max_slew -max_capacitance -violators

write_db $out/placed.odb
write_def $out/placed.def
puts "top placement: wrote $out/placed.odb and $out/placed.def"
