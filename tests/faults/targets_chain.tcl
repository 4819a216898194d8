# Deliberate test bug: the first chain shortened by a tenth
# The target check must fail on this database and its chain description.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "plhd_slice"}]
set input [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/$level/final.odb"}]
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $input}]
set chains [expr {[info exists ::env(FAULT_CHAINS)] ? $::env(FAULT_CHAINS) : "build/$level/scan_chains.txt"}]
set chains_output [expr {[info exists ::env(FAULT_CHAINS_OUTPUT)] ? $::env(FAULT_CHAINS_OUTPUT) : $chains}]
read_db $input
set block [ord::get_db_block]

# Find the first chain's elements
set handle [open $chains]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set first [lsearch -regexp $lines {^chain }]
set last [lsearch -start [expr {$first + 1}] -regexp $lines {^(chain|block|#)}]
if {$last < 0} {
  set last [llength $lines]
}
set elements [lrange $lines [expr {$first + 1}] [expr {$last - 1}]]

# Bypass an even number of flops after the first, so that the bits keep their inversion
set skip [expr {2 * ([llength $elements] / 20)}]
set kept_name [lindex [lindex $elements 0] 1]
set next_name [lindex [lindex $elements [expr {$skip + 1}]] 1]
set kept "NULL"
set next "NULL"
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq $kept_name} {
    set kept $inst
  } elseif {$name eq $next_name} {
    set next $inst
  }
}
if {$kept eq "NULL" || $next eq "NULL" || ![string match SDFH* [[$next getMaster] getName]]} {
  puts "targets_chain: cannot find $kept_name and $next_name as flops"
  exit 1
}
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect [[$kept findITerm QN] getNet]
puts "targets_chain: $next_name now follows $kept_name, $skip flops left off the chain"

# Describe the shortened chain
lassign [lindex $lines $first] word number port_in port_out length
set shortened [list "chain $number $port_in $port_out [expr {$length - $skip}]"]
set position 0
foreach element [concat [lrange $elements 0 0] [lrange $elements [expr {$skip + 1}] end]] {
  lassign $element old name cell clock inverted
  lappend shortened "[incr position] $name $cell $clock $inverted"
}
set lines [concat [lrange $lines 0 [expr {$first - 1}]] $shortened [lrange $lines $last end]]
set handle [open $chains_output w]
puts $handle [join $lines \n]
close $handle

write_db $output
puts "targets_chain: wrote $output and $chains_output"
