# Top hold ECO on extracted wires
set input $::env(OUT_DIR)/eco.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set test_pins [list [get_ports scan_en] [get_pins {u_tap.test_mode[1]*/QN}]]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/top_eco_before.spef
foreach name {SS FF} {
  read_spef -corner $name $out/top_eco_before.spef
}

# Find hold endpoints under the margin, with scan_en and BIST mode free
# The first round repairs on global-route estimates, and after its new detailed route some hold paths read up to
# 45 ps worse. This round measures on extracted wires and delays each short endpoint directly.
set margin 15.0
unset_case_analysis [lindex $test_pins 0]
unset_case_analysis [lindex $test_pins 1]
set short {}
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin / 1000.0}] -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  set slack [sta::time_sta_ui [$path_end slack]]
  set name [get_full_name $pin]
  if {![dict exists $short $name] || $slack < [dict get $short $name]} {
    dict set short $name $slack
  }
}
set_case_analysis 0 [lindex $test_pins 0]
set_case_analysis 1 [lindex $test_pins 1]
puts "top eco: [dict size $short] endpoints under $margin ps of hold slack"

# Stop here when none is short
if {![dict size $short]} {
  puts "top eco: nothing to repair"
  exit
}

# Delay each short endpoint by a chain of buffers
# A BUFx2 adds about 12 ps at FF and 22 ps at SS. The chain is cut short where setup at SS would keep less than
# 10 ps.
remove_fillers
set added 0
set cut 0
dict for {name slack} $short {
  set pin [get_pins $name]
  set count [expr {int(ceil(($margin - $slack) / 12.0))}]
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup ne ""} {
    set allowed [expr {int(floor(($setup - 10.0) / 22.0))}]
    if {$allowed < $count} {
      puts [format "top eco: %s needs %d buffers, setup slack %.1f ps allows %d" $name $count $setup $allowed]
      set count [expr {max($allowed, 0)}]
      incr cut
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    incr added
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_eco_$added -net_name hold_eco_${added}_net
  }
}
puts "top eco: added $added buffers, $cut endpoints limited by setup"
detailed_placement
check_placement -verbose

# Take up every signal wire and route again
# As in the first round, the whole database is routed again, since rerouting only the touched nets broke
# connections on untouched ones.
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr taken
}
puts "top eco: took up the wires of $taken nets"
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.2
global_route -congestion_iterations 100 -congestion_report_file $out/top_eco_congestion.rpt
detailed_route -output_drc $out/top_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "top eco: some nets are not routed"
}
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the database before extraction, which drops the router's patches
write_db $out/eco.odb
puts "top eco: wrote $out/eco.odb"

# Report timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/top_eco_after.spef
foreach name {SS FF} {
  read_spef -corner $name $out/top_eco_after.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [lindex $test_pins 0]
unset_case_analysis [lindex $test_pins 1]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "top eco: setup WNS %.1f ps, hold WNS %.1f ps with the test modes free, after the repair" $setup $hold]
