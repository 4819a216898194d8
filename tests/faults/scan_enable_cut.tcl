# Deliberate test bug: a scan flop cut from scan_en
# Scan enable timing must fail on this netlist, since the flop's SE pin hangs on a net without a driver.

# Take the netlist and the output, by default the slice's final netlist in place
set netlist [expr {$argc > 0 ? [lindex $argv 0] : "build/plhd_slice/final.v"}]
set output [expr {$argc > 1 ? [lindex $argv 1] : $netlist}]
set handle [open $netlist]
set text [read $handle]
close $handle

# Find the 100th scan flop
set starts [regexp -all -indices -inline {\n\s*SDFHx\d+_ASAP7_75t_\w+\s+(?:\\\S+|\w+)\s*\(} $text]
if {[llength $starts] < 100} {
  puts "fault: $netlist holds [llength $starts] scan flops, fewer than 100"
  exit 1
}
set start [expr {[lindex $starts 99 0] + 1}]
set stop [string first ";" $text $start]
set statement [string range $text $start $stop]
if {![regexp {^\s*\S+\s+(\S+)} $statement -> name] || ![regexp {\.SE\(([^()]*)\)} $statement -> net]} {
  puts "fault: cannot read the statement at character $start of $netlist"
  exit 1
}

# Hang its SE pin on a new net that nothing drives
set changed [regsub {\.SE\([^()]*\)} $statement ".SE(scan_enable_cut)"]
set text [string replace $text $start $stop "wire scan_enable_cut;\n$changed"]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "fault: SE of $name taken off [string trim $net] onto the undriven net scan_enable_cut, written to $output"
