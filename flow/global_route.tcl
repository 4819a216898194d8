# Global route and repair on routed wires
set input $::env(OUT_DIR)/cts.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
# scan_en is left free so that hold repair also covers the shift paths, which sign-off's shift mode times, and BIST
# mode so that setup and hold repair cover the paths that only BIST uses.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [bist_mode_pin]
set_propagated_clock [all_clocks]

# Route on the level's layers
# Clocks keep to M4 and above, where the wires are wider and less loaded. The lower layers give up a third of their
# tracks to pin access.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.2
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold on the routed wires
# SLVT is allowed from the start here, since the tree stage has already needed it.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
repair_timing -setup -verbose -repair_tns 100
repair_timing -hold -hold_margin 10 -verbose -max_buffer_percent 20
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing

# Check antennas
# The ASAP7 technology file has no antenna rules, so this reports nothing to repair.
check_antennas -report_file $out/antennas.rpt

# Report timing on the global route
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/groute_hold_paths.rpt
report_design_area

write_guides $out/route.guide
write_db $out/grouted.odb
puts "global route: wrote $out/grouted.odb"
