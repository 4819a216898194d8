# Timing ECO on the routed database
set input $::env(OUT_DIR)/routed.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# Free BIST mode, and hold scan_en as in function or free it for hold repair
# BIST mode stays free throughout, so that setup and hold repair cover the collars' test paths and the BIST
# controller, which sign-off's bist mode times at the core clock. With scan_en free, hold repair also covers the
# shift paths, which sign-off's shift mode times; setup keeps scan_en at 0.
unset_case_analysis [bist_mode_pin]
set test_pins [list [get_ports scan_en]]
set test_values {0}
proc test_modes {state} {
  global test_pins test_values
  foreach pin $test_pins value $test_values {
    if {$state eq "free"} {
      unset_case_analysis $pin
    } else {
      set_case_analysis $value $pin
    }
  }
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach name {SS FF} {
  read_spef -corner $name $out/eco_before.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
test_modes free
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
test_modes held
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps with the test modes free" $setup $hold]
report_tns

# Stop here when the routed database meets timing
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
  file copy -force $out/routed.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
  puts "eco: wrote $out/eco.odb, a copy of the routed database"
  exit
}

# Take up every signal wire and route globally again
# Repair on a database read from disk finds no global routes and stops (RSZ-0074), and rerouting only the touched
# nets left the router with broken connections on untouched ones, so the whole database is routed again. This costs
# as much as the first route. Fill cells leave no room for new buffers, so they come out and go back after routing.
remove_fillers
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr taken
}
puts "eco: took up the wires of $taken nets"
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.2
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Repair setup with scan_en at 0, then hold with it free
# The SRAM inputs get 25 ps of extra hold margin, since the global route's estimate read a bank input 17 ps better
# than extraction. A margin of 25 ps on every endpoint asked for more buffers than the 5% that the stage allows.
set_clock_uncertainty -hold 33 [get_pins -quiet *u_ram/clk]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_route -start_incremental
repair_timing -setup -verbose -repair_tns 100
test_modes free
repair_timing -hold -hold_margin 10 -verbose -max_buffer_percent 5
test_modes held
detailed_placement
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
check_placement -verbose

# Route and fill again
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the database before extraction, which drops the router's patches
write_db $out/eco.odb
puts "eco: wrote $out/eco.odb"

# Report timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_after.spef
foreach name {SS FF} {
  read_spef -corner $name $out/eco_after.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
test_modes free
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps with the test modes free, after the repair" $setup $hold]
test_modes held
report_tns
