# Deliberate test bug: a hold buffer ahead of every flop's data input
# The target check must fail on this database.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "plhd_slice"}]
set input [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/$level/final.odb"}]
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $input}]
read_db $input
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Insert a buffer named as repair_timing -hold names its own ahead of each scan flop's D pin
set added 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm D]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set name hold[expr {900000 + $added}]
  set hold [odb::dbInst_create $block $buffer $name]
  $hold setLocation {*}[$inst getLocation]
  $hold setPlacementStatus PLACED
  $pin disconnect
  [$hold findITerm A] connect $net
  set delayed [odb::dbNet_create $block ${name}_net]
  [$hold findITerm Y] connect $delayed
  $pin connect $delayed
  incr added
}
global_connect
puts "targets_hold: added $added hold buffers"

write_db $output
puts "targets_hold: wrote $output"
