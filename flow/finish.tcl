# Final database, netlist, parasitics and reports
set input $::env(OUT_DIR)/eco.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set block [ord::get_db_block]

# Write the database and DEF for streaming
write_db $out/final.odb
write_def $out/final.def

# Write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# Extract parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# Report timing at both corners on the extracted wires
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
foreach name {SS FF} {
  read_spef -corner $name $out/final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/final_hold_paths.rpt
report_design_area
puts "finish: wrote $out/final.odb, final.def, final.v and final.spef"
