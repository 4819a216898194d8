# Deliberate test bug: a scan stitch that skips one flop
# The scan flush must fail on this netlist.

# Take the netlist, its chain description and the output, by default the slice's final netlist in place
set netlist [expr {$argc > 0 ? [lindex $argv 0] : "build/plhd_slice/final.v"}]
set chains [expr {$argc > 1 ? [lindex $argv 1] : "build/plhd_slice/scan_chains.txt"}]
set output [expr {$argc > 2 ? [lindex $argv 2] : $netlist}]

# Return the text of one instance statement and its start
proc instance {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    puts "fault: instance $name not found"
    exit 1
  }
  set stop [string first ";" $text $start]
  return [list $start [string range $text $start $stop]]
}

# Find the 100th and 101st flops of the first chain
set handle [open $chains]
set lines [split [read $handle] \n]
close $handle
set first [lsearch -regexp $lines {^chain }]
set skipped [lindex [lindex $lines [expr {$first + 100}]] 1]
set next [lindex [lindex $lines [expr {$first + 101}]] 1]

# Feed the next flop from the scan input of the skipped one
set handle [open $netlist]
set text [read $handle]
close $handle
lassign [instance $text $skipped] - statement
regexp {\.SI\(([^()]*)\)} $statement -> skipped_input
lassign [instance $text $next] start statement
set changed [regsub {\.SI\([^()]*\)} $statement ".SI($skipped_input)"]
set text [string replace $text $start [expr {$start + [string length $statement] - 1}] $changed]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "fault: $next takes its scan input from ahead of $skipped, written to $output"
