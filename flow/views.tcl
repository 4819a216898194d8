# Views of a routed level for the level above and for hand-off
set input $::env(OUT_DIR)/final.odb
source flow/setup.tcl
file mkdir $out/views

# Write the abstract with the slow corner
# Every layer that the level uses is blocked over its whole area, so a slice leaves the top only M7 above it.
set layers [lrange {M1 M2 M3 M4 M5 M6 M7} 0 [string index $::env(TOP_LAYER) 1]-1]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
  set file [open $out/views/$level.lef]
  set obstructions [regexp -inline {  OBS\n.*?  END\n} [read $file]]
  close $file
  foreach layer $layers {
    if {![string match "*LAYER $layer ;*" $obstructions]} {
      error "views: the abstract does not block $layer"
    }
  }
  puts "views: wrote $out/views/$level.lef"
}

# Read the constraints without the input drivers
# write_timing_model would count the clock port's driving cell into every arc, so the views are written from a copy
# of the functional constraints without set_driving_cell.
set file [open constraints/$level/func.sdc]
set lines [split [read $file] \n]
close $file
set file [open $out/views/func_without_drivers_$corner.sdc w]
puts $file [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
close $file
set ::clock_tree_built 1
read_sdc $out/views/func_without_drivers_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# Write the corner's timing model from the routed level
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role -cell_name $level $out/views/${level}_$role.lib
puts "views: wrote $out/views/${level}_$role.lib"

# Write the hand-off netlist, parasitics and constraints with the slow corner
if {$corner eq "SS"} {
  foreach {from to} [list $out/final.v $level.v $out/final.spef $level.spef constraints/$level/func.sdc $level.sdc \
                      $out/final.gds $level.gds] {
    file copy -force $from $out/views/$to
  }
  puts "views: copied the netlist, parasitics, constraints and GDS to $out/views"
}
