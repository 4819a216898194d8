# Deliberate test bug: one read data bit of a history macro stuck at 0
# BIST through the TAP must read a fail from this macro.

# Take the netlist and the output, by default the top's final netlist in place
set netlist [expr {$argc > 0 ? [lindex $argv 0] : "build/plhd/final.v"}]
set output [expr {$argc > 1 ? [lindex $argv 1] : $netlist}]
set macro {u_detector.u_history.g_bank[1].u_sram.u_ram}
set bit 5

# Find the macro's read data bus
set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first "\\$macro " $text]
if {$start < 0} {
  puts "fault: macro $macro not found"
  exit 1
}
set stop [string first ";" $text $start]
set statement [string range $text $start $stop]
if {![regexp -indices {\.rd_out\(\{([^\}]*)\}\)} $statement -> bus]} {
  puts "fault: no read data bus on $macro"
  exit 1
}

# Move the bit to a net of its own and tie the old net low
set nets [split [string range $statement {*}$bus] ,]
set index [expr {[llength $nets] - 1 - $bit}]
set old [string trim [lindex $nets $index]]
lset nets $index [string map [list $old fault_open_rd_out] [lindex $nets $index]]
set statement [string replace $statement {*}$bus [join $nets ,]]
set text [string replace $text $start $stop $statement]
set end [string first "endmodule" $text $start]
set text [string replace $text $end [expr {$end + 8}] "assign $old = 1'b0;\nendmodule"]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "fault: rd_out\[$bit\] of $macro tied low on net $old, written to $output"
