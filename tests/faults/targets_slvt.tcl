# Deliberate test bug: two cells in five swapped to SLVT
# The target check must fail on this database.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "plhd_slice"}]
set input [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/$level/final.odb"}]
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $input}]
read_db $input
set db [ord::get_db]

# Swap every cell with an SLVT twin until 40% are SLVT
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  lappend cells $inst
}
set wanted [expr {int(0.4 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} break
  if {![regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "targets_slvt: swapped $swapped of [llength $cells] cells to SLVT"

write_db $output
puts "targets_slvt: wrote $output"
