# Detailed placement and timing repair
set input $::env(OUT_DIR)/global.odb
source flow/setup.tcl
read_sdc constraints/$level/func.sdc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
estimate_parasitics -placement

# Buffer every port that switches
# buffer_ports skips inputs under case analysis, so the scan and test inputs get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port [get_ports -quiet {scan_en test_scan_mode test_bist_mode}] {
  set name [get_full_name $port]
  insert_buffer -net [get_nets $name] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Repair slew, capacitance and fanout, then legalize
# In the slice the test inputs are freed for this: the functional SDC holds them by case analysis, so repair_design
# would leave the nets that decode them unbuffered, while sign-off's test modes check their slew (a net decoding
# BIST mode reached 396 ps against 320 in run R22). The top does the same in flow/top_place.tcl, where the test
# modes come from the TAP's register.
if {$level eq "plhd_slice"} {
  unset_case_analysis [get_ports {test_scan_mode test_bist_mode scan_en}]
}
repair_design
if {$level eq "plhd_slice"} {
  set_case_analysis 0 [get_ports {test_scan_mode scan_en}]
}
unset_case_analysis [bist_mode_pin]
global_connect
detailed_placement
estimate_parasitics -placement

# Repair setup with low and regular threshold, then with SLVT where that is not enough
# BIST mode is free, so that the paths that only BIST uses are repaired too.
repair_timing -setup -verbose
if {[sta::worst_slack_cmd max] < 0} {
  puts "placement: setup still fails, allowing SLVT"
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -verbose
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing, cells and utilization
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/place_paths.rpt
report_worst_slack -max
report_tns
report_design_area
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0
foreach row [$block getRows] {
  incr row_area [expr {[[$row getBBox] dx] * [[$row getBBox] dy]}]
}
puts [format "placement: %d cells, %d SLVT (%.1f%%), rows %.1f%% filled" $cells $slvt [expr {100.0 * $slvt / $cells}] \
  [expr {100.0 * $cell_area / $row_area}]]
report_cell_usage -file $out/place_cells.rpt

write_db $out/placed.odb
write_def $out/placed.def
puts "placement: wrote $out/placed.odb and $out/placed.def"
