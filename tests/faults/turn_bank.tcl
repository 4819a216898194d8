# Deliberate test bug: a bank turned and a pin moved north
# The floorplan check must fail on this database.
read_db build/plhd_slice/placed.odb
set block [ord::get_db_block]

# Turn the west bank so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Move one output to the north edge
set die [$block getDieArea]
set north [expr {[$die yMax] / double([$block getDbUnitsPerMicron]) - 0.12}]
place_pin -pin_name acc_valid -layer M5 -location [list 80.0 $north] -pin_size {0.024 0.24} -force_to_die_boundary

write_db build/plhd_slice/placed.odb
