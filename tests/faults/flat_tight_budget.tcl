# Deliberate test bug: the slice's input budget raised past the cycle
# Flat timing must fail every slice input with these constraints, since the slice keeps less than nothing.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set input [expr {[info exists ::env(FAULT_SDC)] ? $::env(FAULT_SDC) : "constraints/plhd_slice/$mode.sdc"}]
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $input}]
set handle [open $input]
set text [read $handle]
close $handle

# Give the top 900 ps of the hop into the slice
set count [regsub -all -line {^(set_input_delay \{\*\}\$outside -max) [0-9.]+ } $text {\1 900 } text]
if {$count != 1} {
  puts "flat_tight_budget: FAIL found $count input budgets in $input, expected 1"
  exit 1
}
file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "flat_tight_budget: wrote $output"
