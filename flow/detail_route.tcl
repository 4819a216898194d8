# Detailed route
set input $::env(OUT_DIR)/grouted.odb
source flow/setup.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
read_guides $out/route.guide

# Route every net
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "detailed route: some nets are not routed"
}
set file [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "detailed route: $violations violations left, listed in $out/route_drc.rpt"
write_db $out/routed_unfilled.odb

# Fill every row after routing
# Only plain fillers go in, since a decap's M1 shapes placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $out/routed.odb
puts "detailed route: wrote $out/routed.odb"
