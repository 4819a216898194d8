# Deliberate test bug: the top's driver of a slice input slowed a hundredfold
# Flat timing must fail on the path into slice 0 with these constraints.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set input [expr {[info exists ::env(FAULT_SDC)] ? $::env(FAULT_SDC) : "constraints/plhd/$mode.sdc"}]
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $input}]
set handle [open $input]
set text [read $handle]
close $handle

# Derate the cell that drives u_slice0/sym_valid from the top
append text {
# Deliberate test bug: the top's driver of u_slice0/sym_valid is a hundred times slower
set_timing_derate -late -cell_delay 100 [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_slice0/sym_valid]] -filter "direction == output"]]
}
file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "flat_slow_crossing: wrote $output"
