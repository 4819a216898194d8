# Slice views for the top
set input $::env(OUT_DIR)/placed.odb
source flow/setup.tcl
read_sdc constraints/$level/func.sdc
estimate_parasitics -placement
file mkdir $out/views

# Write the abstract with the slow corner
# Every layer that the slice uses is blocked over its whole area, so the top routes over it on M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/plhd_slice.lef
  set file [open $out/views/plhd_slice.lef]
  set obstructions [regexp -inline {  OBS\n.*?  END\n} [read $file]]
  close $file
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![string match "*LAYER $layer ;*" $obstructions]} {
      error "views: the abstract does not block $layer"
    }
  }
  puts "views: wrote $out/views/plhd_slice.lef"
}

# Write the corner's timing model from the placed slice
# The placed slice has no clock tree yet, and its bare clock net would give the model a clock pin of 950 fF and
# over a nanosecond of insertion delay. A tree is built here in memory only, so that the model carries a built
# tree's insertion delay and pin load. Wires are estimated until the slice is routed, so the top's timing against
# this model is an estimate.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name plhd_slice_$role -cell_name plhd_slice $out/views/plhd_slice_$role.lib
puts "views: wrote $out/views/plhd_slice_$role.lib"
