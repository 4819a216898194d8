# Cell, hold buffer and chain targets

set level $::env(LEVEL)
if {$level ni {plhd plhd_slice}} {
  puts "check_targets: FAIL LEVEL must be plhd or plhd_slice, not '$level'"
  exit 1
}
set database [expr {[info exists ::env(TARGETS_ODB)] ? $::env(TARGETS_ODB) : "build/$level/final.odb"}]
set chains_file [expr {[info exists ::env(TARGETS_CHAINS)] ? $::env(TARGETS_CHAINS) : "build/$level/scan_chains.txt"}]
set slice_chains_file [expr {[info exists ::env(TARGETS_SLICE_CHAINS)] ? $::env(TARGETS_SLICE_CHAINS) : "build/plhd_slice/scan_chains.txt"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_targets: FAIL $message"
}

proc pass {message} {
  puts "check_targets: pass $message"
}

# Read the database
foreach file [list $database $chains_file $slice_chains_file] {
  if {![file exists $file]} {
    puts "check_targets: FAIL $file is missing"
    puts "check_targets: $level FAILED"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
puts "check_targets: $level from $database, chains from $chains_file"

# Count the cells, their SLVT share and the hold buffers
# Well taps, fillers, decaps and antenna diodes are physical only, and SRAMs and slices are blocks, so none of them
# count. repair_timing -hold names each buffer that it inserts hold followed by a number, and the top's ECO names
# its own hold_eco, the round, and a number (until R28 this count left the ECO's buffers out).
set cells 0
set cell_area 0.0
set slvt 0
set hold 0
set hold_area 0.0
set hold_masters {}
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold(_eco\d+_)?\d+$} [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
if {!$cells} {
  fail "no standard cells in $database"
  puts "check_targets: $level FAILED"
  exit 1
}
puts [format "check_targets: %d cells, %.1f um2" $cells $cell_area]

# Check the SLVT share
set share [expr {100.0 * $slvt / $cells}]
if {$share > 32.0} {
  fail [format "SLVT %.1f%% of cells (%d of %d), over 32%%" $share $slvt $cells]
} else {
  pass [format "SLVT %.1f%% of cells (%d of %d), at most 32%%" $share $slvt $cells]
}

# Check the hold buffers' area
set limit [expr {$level eq "plhd" ? 10.0 : 8.0}]
set share [expr {100.0 * $hold_area / $cell_area}]
set masters [join [lmap {name count} $hold_masters {string cat "$count $name"}] ", "]
if {$share >= $limit} {
  fail [format "hold buffers %.2f%% of cell area (%d cells, %.1f um2), not under %.0f%%" $share $hold $hold_area $limit]
} else {
  pass [format "hold buffers %.2f%% of cell area (%d cells, %.1f um2), under %.0f%%" $share $hold $hold_area $limit]
}
if {$hold} {
  puts "check_targets: hold buffers by cell: $masters"
}

# Read a chain description
# Each chain is a dict of its kind (chain, or block for one through a slice), number, ports, length, slice, the
# slice's chain and its elements, each {name cell inverted}.
proc read_chains {file} {
  set chains {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> number port_in port_out length]} {
      lappend chains [dict create kind chain number $number in $port_in out $port_out length $length elements {}]
    } elseif {[regexp {^block\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)$} $line -> port_in port_out slice slice_chain length]} {
      lappend chains [dict create kind block in $port_in out $port_out length $length slice $slice \
        slice_chain $slice_chain elements {}]
    } elseif {[llength $chains] && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+\S+\s+([01])$} $line -> position name cell inverted]} {
      set chain [lindex $chains end]
      if {$position != [llength [dict get $chain elements]] + 1} {
        close $handle
        error "$file: element $position of the chain from [dict get $chain in] is out of order"
      }
      dict lappend chain elements [list $name $cell $inverted]
      lset chains end $chain
    } else {
      close $handle
      error "$file: cannot read '$line'"
    }
  }
  close $handle
  return $chains
}

# Follow a scan connection back through buffers and inverters to the pin that drives it
# Returns the driver as INSTANCE/PIN, or "port NAME", and the number of inverters passed.
proc scan_driver {net} {
  set inverters 0
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list "port [$term getName]" $inverters]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return [list "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]" $inverters]
    }
    if {[string match INV* $cell]} {
      incr inverters
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return [list "nothing" $inverters]
}

# Index the database's instances by the names that the description uses
set instances {}
set scan_flops 0
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Read the chain descriptions
set chains {}
if {[catch {read_chains $chains_file} chains]} {
  fail $chains
  set chains {}
}
set slice_lengths {}
if {$level eq "plhd"} {
  if {[catch {read_chains $slice_chains_file} slice_chains]} {
    fail $slice_chains
    set slice_chains {}
  }
  foreach chain $slice_chains {
    dict set slice_lengths [dict get $chain number] [dict get $chain length]
  }
}

# Trace each described chain in the database
# Each element's scan input must be driven, through buffers and inverters only, by the element before it, and the
# bit must arrive inverted or upright as the description says. A slice counts with its own chain's length.
set own_lengths {}
set traced_flops 0
foreach chain $chains {
  set source "port [dict get $chain in]"
  set parity 0
  set flops 0
  set broken ""
  foreach element [dict get $chain elements] {
    lassign $element name cell inverted
    if {![dict exists $instances $name]} {
      set broken "$name is not in the database"
      break
    }
    set inst [dict get $instances $name]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      lassign {SI QN 1 1} input output flips count
    } elseif {[string match DLL* $cell]} {
      lassign {D Q 0 0} input output flips count
    } elseif {$cell eq "plhd_slice" && [dict get $chain kind] eq "block" && [dict exists $slice_lengths [dict get $chain slice_chain]]} {
      set input "scan_in\[[dict get $chain slice_chain]\]"
      set output "scan_out\[[dict get $chain slice_chain]\]"
      set count [dict get $slice_lengths [dict get $chain slice_chain]]
      set flips [expr {$count % 2}]
    } else {
      set broken "$name is a $cell, which the chain cannot hold"
      break
    }
    lassign [scan_driver [[$inst findITerm $input] getNet]] driver inverters
    if {$driver ne $source} {
      set broken "$name/$input is driven by $driver, not by $source"
      break
    }
    set parity [expr {($parity + $inverters) % 2}]
    if {$parity != $inverted} {
      set broken "$name takes the bit [expr {$parity ? "inverted" : "upright"}], against the description"
      break
    }
    set parity [expr {($parity + $flips) % 2}]
    set source "$name/$output"
    incr flops $count
    if {$cell ne "plhd_slice"} {
      incr traced_flops $count
    }
  }
  if {$broken eq ""} {
    set term [$block findBTerm [dict get $chain out]]
    if {$term eq "NULL"} {
      set broken "there is no port [dict get $chain out]"
    } else {
      set driver [lindex [scan_driver [$term getNet]] 0]
      if {$driver ne $source} {
        set broken "[dict get $chain out] is driven by $driver, not by $source"
      }
    }
  }
  if {$broken eq ""} {
    if {$flops != [dict get $chain length]} {
      set broken "$flops flops, not the [dict get $chain length] described"
    }
  }
  if {$broken ne ""} {
    fail "chain from [dict get $chain in]: $broken"
  } elseif {[dict get $chain kind] eq "chain"} {
    lappend own_lengths $flops
  }
}
puts "check_targets: traced [llength $chains] chains, [llength $own_lengths] of the level's own chains intact"
if {$traced_flops != $scan_flops} {
  fail "the traced chains hold $traced_flops of the $scan_flops scan flops in the database"
} else {
  pass "every one of the $scan_flops scan flops is on a traced chain"
}

# Check the chains' balance
if {$level eq "plhd_slice"} {
  if {[llength $own_lengths] != 4} {
    fail "[llength $own_lengths] intact chains, not 4"
  } else {
    set longest [tcl::mathfunc::max {*}$own_lengths]
    set shortest [tcl::mathfunc::min {*}$own_lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    if {$shortest < 0.95 * $longest} {
      fail [format "chains of %s flops, the shortest %.1f%% below the longest, over 5%%" [join $own_lengths ", "] $spread]
    } else {
      pass [format "chains of %s flops, the shortest %.1f%% below the longest, within 5%%" [join $own_lengths ", "] $spread]
    }
  }
} else {
  set limit [expr {[dict size $slice_lengths] == 4 ? [tcl::mathfunc::min {*}[dict values $slice_lengths]] : 0}]
  if {[dict size $slice_lengths] != 4} {
    fail "the slice description holds [dict size $slice_lengths] chains, not 4"
  } elseif {[llength $own_lengths] != 4} {
    fail "[llength $own_lengths] intact own chains, not 4"
  } elseif {[tcl::mathfunc::max {*}$own_lengths] > $limit} {
    fail "own chains of [join $own_lengths {, }] flops, longer than the shortest slice chain of $limit"
  } else {
    pass "own chains of [join $own_lengths {, }] flops, none longer than the shortest slice chain of $limit"
  }
}

if {$failures} {
  puts "check_targets: $level FAILED, $failures targets missed"
  exit 1
}
puts "check_targets: $level PASS"
