# Slice clock arrival
set input $::env(OUT_DIR)/final.odb
source flow/setup.tcl

# Read the constraints without the input drivers
# The top times the path to the slice's clock pin itself, so the arrival counts from the pin.
set file [open constraints/$level/func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] set_driving_cell*]
close $file
set file [open $out/clock_arrival_$corner.sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $out/clock_arrival_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# Write the registers' mean arrival
set mean [mean_clock_arrival clk]
if {$mean <= 0} {
  error "slice clock: no clock arrival at the registers"
}
set file [open $out/clock_arrival_$corner.txt w]
puts $file [format %.1f $mean]
close $file
puts [format "slice clock: registers' mean clk arrival %.1f ps after the pin at %s" $mean $corner]
