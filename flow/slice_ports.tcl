# Top registers at the slices' pins

# Return the register that a slice pin reaches through inverters and buffers alone, with the cells between them
# A net with a second load, or a cell other than an inverter or a buffer, ends the walk with nothing. Scan inputs do
# not count as loads, since the chains are stitched after the registers are placed.
proc slice_pin_register {iterm} {
  set forward [$iterm isOutputSignal]
  set net [$iterm getNet]
  set cells {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal] && [[$other getMTerm] getName] ne "SI"} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1 || $driver eq ""} break
    set next [expr {$forward ? [lindex $loads 0] : $driver}]
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      if {$forward && [[$next getMTerm] getName] ne "D"} break
      return [list $inst $cells]
    }
    if {![regexp {^(BUF|INV)} $master]} break
    lappend cells $inst
    set net [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
  }
  return {}
}

# Return the top registers at the slices' data pins, as a dict from register name to slice instance and pin
# The scan and test pins are left out: lockup latches and the TAP drive them.
proc slice_pin_registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "plhd_slice"} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [regexp {^(clk|scan_|test_|VDD|VSS)} $name]} continue
      set walk [slice_pin_register $iterm]
      if {![llength $walk]} continue
      dict set found [[lindex $walk 0] getName] [list $inst $iterm [lindex $walk 1]]
    }
  }
  return $found
}
