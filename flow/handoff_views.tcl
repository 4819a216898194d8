# Hand-off constraints of a routed level
set input $::env(OUT_DIR)/final.odb
source flow/setup.tcl
set mode $::env(MODE)
file mkdir $out/views

# Read the parasitics, then the mode's constraints with the tree built
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the constraints with every object resolved
# The port delays are written against the clock pin of the register that the sign-off command's SDC procedures chose at the mean
# arrival, so the file stands without those procedures.
set file $out/views/${level}_$mode.sdc
write_sdc -no_timestamp $file.body
set handle [open $file.body]
set body [read $handle]
close $handle
file delete $file.body
set handle [open $file w]
puts $handle "# $level, $mode mode: constraints/$level/$mode.sdc as read on the routed level and written by write_sdc"
puts -nonewline $handle $body
close $handle

# Check that every port delay counts from a register's clock pin
set delays [regexp -all -line {^set_(input|output)_delay } $body]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $body]
puts "handoff: $delays port delays, $referenced of them against a register's clock pin"
if {!$delays || $referenced != $delays} {
  error "handoff: $file has [expr {$delays - $referenced}] of $delays port delays without a reference pin"
}
puts "handoff: wrote $file"
