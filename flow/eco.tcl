# Timing ECO on the routed database
set input $::env(OUT_DIR)/routed.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
# scan_en is left free so that hold repair also covers the shift paths, which sign-off's shift mode times.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach name {SS FF} {
  read_spef -corner $name $out/eco_before.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
report_tns

# Stop here when the routed database meets timing
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
  file copy -force $out/routed.odb $out/eco.odb
  puts "eco: wrote $out/eco.odb, a copy of the routed database"
  exit
}

# Note each cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires
# Fill cells leave no room for new buffers, so they come out and go back after routing.
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -verbose -repair_tns 100
repair_timing -hold -hold_margin 4 -verbose -max_buffer_percent 5
detailed_placement
check_placement -verbose

# Take up the wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# Route the changed nets and fill again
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
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps after the repair" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns
