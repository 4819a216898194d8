# Scan chain description of a level

set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/final.odb"}]
set chains_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "build/$level/scan_chains.txt"}]
set slice_file [expr {[info exists ::env(SLICE_DESCRIPTION)] ? $::env(SLICE_DESCRIPTION) : "build/plhd_slice/views/plhd_slice_scan.txt"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "build/$level/views/${level}_scan.txt"}]

proc stop {message} {
  puts "scan_description: FAIL $message"
  exit 1
}

# Check the inputs
if {$level ni {plhd plhd_slice}} {
  stop "LEVEL must be plhd or plhd_slice, not '$level'"
}
set inputs [list $database $chains_file]
if {$level eq "plhd"} {
  lappend inputs $slice_file
}
foreach file $inputs {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# Read the chains that the placement stage stitched
# Each chain is a dict of its kind (chain, or block for one through a slice), ports, length, slice, the slice's chain
# and its elements, each {name clock invert}.
proc read_flow_chains {file} {
  set chains {}
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)$} $line -> - port_in port_out length]} {
      lappend chains [dict create kind chain in $port_in out $port_out length $length slice "" slice_chain "" elements {}]
    } elseif {[regexp {^block (scan_in\[\d+\]) (scan_out\[\d+\]) (\S+) (\d+) (\d+)$} $line -> port_in port_out slice slice_chain length]} {
      lappend chains [dict create kind block in $port_in out $port_out length $length slice $slice \
        slice_chain $slice_chain elements {}]
    } elseif {[llength $chains] && [regexp {^(\d+) (\S+) \S+ (\S+) ([01])$} $line -> position name clock invert]} {
      set chain [lindex $chains end]
      if {$position != [llength [dict get $chain elements]] + 1} {
        close $handle
        stop "$file line $number: element $position is out of order"
      }
      dict lappend chain elements [list $name $clock $invert]
      lset chains end $chain
    } else {
      close $handle
      stop "$file line $number not read: $line"
    }
  }
  close $handle
  return $chains
}

# Read a slice description that this script wrote
# Returns a dict by chain number of {output_invert elements}, each element {kind shift name cell clock invert}.
proc read_description {file} {
  set chains {}
  set handle [open $file]
  set number 0
  set current ""
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line] || [regexp {^(design|enable) } $line]} {
      continue
    }
    if {[regexp {^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] length (\d+) latches \d+ output_invert ([01])$} $line -> current length invert]} {
      dict set chains $current [list $invert {}]
    } elseif {$current ne "" && [regexp {^(flop|latch) (\d+) (\S+) (\S+) (\S+) ([01])$} $line -> kind shift name cell clock invert]} {
      set chain [dict get $chains $current]
      lset chain 1 end+1 [list $kind $shift $name $cell $clock $invert]
      dict set chains $current $chain
    } elseif {[regexp {^end (\d+)$} $line]} {
      set current ""
    } else {
      close $handle
      stop "$file line $number not read: $line"
    }
  }
  close $handle
  return $chains
}

puts "scan_description: $level from $database and $chains_file"
set flow_chains [read_flow_chains $chains_file]
if {![llength $flow_chains]} {
  stop "no chain in $chains_file"
}
if {$level eq "plhd"} {
  set slice_chains [read_description $slice_file]
  puts "scan_description: slice chains from $slice_file"
}

read_db $database
set block [ord::get_db_block]

# Index the instances by the names that the chain file uses
set instances {}
set flops_in_database {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set instances $name $inst
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_in_database $name 0
  }
}

# Follow a net back through buffers and inverters to the pin or port that drives it
# Returns the driver as INSTANCE/PIN or "port NAME", and the number of inverters passed. The cells passed on scan
# connections are counted in passed.
set passed 0
proc driver_of {net} {
  global passed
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
    incr passed
    set net [[$inst findITerm A] getNet]
  }
  return [list nothing $inverters]
}

# Return the clock port behind a clock pin, through the tree's buffers, inverters and clock gates
proc clock_of {iterm} {
  set net [$iterm getNet]
  set inverters 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list [$term getName] $inverters]
      }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set driver [$pin getInst]
      set cell [[$driver getMaster] getName]
      if {[string match INV* $cell]} {
        incr inverters
      }
      foreach input {A CLK} {
        set source [$driver findITerm $input]
        if {$source ne "NULL"} {
          set next [$source getNet]
          break
        }
      }
    }
    set net $next
  }
  return [list "" $inverters]
}

# Trace every chain in the database
# Each element's scan input must be driven, through buffers and inverters only, by the element before it. The phase
# is 1 where the signal is the complement of the bit applied at the chain's scan input. A flop's register value
# takes the phase of its scan input and its QN leaves with the other, while a latch passes its phase on.
set described {}
set latch_count 0
set latches_on_chains {}
foreach chain $flow_chains {
  foreach key {kind in out length slice slice_chain} {
    set chain_$key [dict get $chain $key]
  }
  set in $chain_in
  set source "port $in"
  set phase 0
  set shift 0
  set latches 0
  set elements {}
  foreach element [dict get $chain elements] {
    lassign $element name flow_clock flow_invert
    if {![dict exists $instances $name]} {
      stop "chain from $in: $name is not in the database"
    }
    set inst [dict get $instances $name]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      lassign {flop SI QN} kind input_pin output_pin
    } elseif {[string match DLL* $cell]} {
      lassign {latch D Q} kind input_pin output_pin
    } elseif {$cell eq "plhd_slice" && $chain_kind eq "block"} {
      lassign [list slice "scan_in\[$chain_slice_chain\]" "scan_out\[$chain_slice_chain\]"] kind input_pin output_pin
    } else {
      stop "chain from $in: $name is a $cell, which a chain cannot hold"
    }

    # Check the connection from the element before
    lassign [driver_of [[$inst findITerm $input_pin] getNet]] driver inverters
    if {$driver ne $source} {
      stop "chain from $in: $name/$input_pin is driven by $driver, not by $source"
    }
    set phase [expr {($phase + $inverters) % 2}]
    if {$phase != $flow_invert} {
      stop "chain from $in: $name takes the bit with phase $phase, the chain file says $flow_invert"
    }

    # Check the clock and the shift enable
    set clock_pin [expr {$kind eq "slice" ? "clk" : "CLK"}]
    lassign [clock_of [$inst findITerm $clock_pin]] clock clock_inverters
    if {$clock eq "" || $clock_inverters % 2} {
      stop "chain from $in: $name is clocked by '$clock' through $clock_inverters inverters"
    }
    if {$clock ne $flow_clock} {
      stop "chain from $in: $name is clocked by $clock, the chain file says $flow_clock"
    }
    if {$kind eq "flop"} {
      set counted $passed
      lassign [driver_of [[$inst findITerm SE] getNet]] enable enable_inverters
      set passed $counted
      if {$enable ne "port scan_en" || $enable_inverters % 2} {
        stop "chain from $in: $name/SE is driven by $enable through $enable_inverters inverters"
      }
    }

    # Add the element, or the slice's own chain
    if {$kind eq "flop"} {
      incr shift
      lappend elements [list flop $shift $name $cell $clock $phase]
      set phase [expr {1 - $phase}]
      if {[dict get $flops_in_database $name]} {
        stop "$name is on two chains"
      }
      dict set flops_in_database $name 1
    } elseif {$kind eq "latch"} {
      lappend elements [list latch $shift $name $cell $clock $phase]
      incr latches
      dict set latches_on_chains $name 1
    } else {
      if {![dict exists $slice_chains $chain_slice_chain]} {
        stop "chain from $in: the slice description has no chain $chain_slice_chain"
      }
      lassign [dict get $slice_chains $chain_slice_chain] slice_invert slice_elements
      foreach item $slice_elements {
        lassign $item item_kind item_shift item_name item_cell item_clock item_invert
        lappend elements [list $item_kind [expr {$shift + $item_shift}] $name/$item_name $item_cell $clock \
          [expr {$item_invert ^ $phase}]]
        if {$item_kind eq "latch"} {
          incr latches
        }
      }
      incr shift [llength [lsearch -all -index 0 $slice_elements flop]]
      set phase [expr {$slice_invert ^ $phase}]
    }
    set source "$name/$output_pin"
  }

  # Check the end of the chain
  set out $chain_out
  set term [$block findBTerm $out]
  if {$term eq "NULL"} {
    stop "chain from $in: there is no port $out"
  }
  lassign [driver_of [$term getNet]] driver inverters
  if {$driver ne $source} {
    stop "chain from $in: $out is driven by $driver, not by $source"
  }
  set phase [expr {($phase + $inverters) % 2}]
  if {$shift != $chain_length} {
    stop "chain from $in: $shift flops, the chain file says $chain_length"
  }
  lappend described [dict create in $in out $out length $shift latches $latches invert $phase elements $elements]
  incr latch_count $latches
  puts "scan_description: $in to $out, $shift flops, $latches lockup latches,\
    [expr {$phase ? "inverting" : "not inverting"}]"
}

# Check that every scan flop and lockup latch of the level is on a chain
set missing [dict keys [dict filter $flops_in_database value 0]]
if {[llength $missing]} {
  stop "[llength $missing] scan flops are on no chain, the first [lindex $missing 0]"
}
foreach name [dict keys $instances] {
  if {[string match DLL* [[[dict get $instances $name] getMaster] getName]] && ![dict exists $latches_on_chains $name]} {
    stop "latch $name is on no chain"
  }
}

# Write the description
file mkdir [file dirname $output]
set handle [open $output.new w]
puts $handle "# Scan chains of $level"
puts $handle "# Written by scripts/scan_description.tcl from $database and $chains_file"
puts $handle "design $level"
puts $handle "enable scan_en 1"
foreach chain [lsort -integer -index 1 [lmap chain $described {list $chain [regsub -all {\D} [dict get $chain in] {}]}]] {
  lassign $chain chain number
  dict with chain {}
  puts $handle "chain $number $in $out length $length latches $latches output_invert $invert"
  foreach element $elements {
    puts $handle [join $element " "]
  }
  puts $handle "end $number"
}
close $handle
file rename -force $output.new $output
set total [tcl::mathop::+ {*}[lmap chain $described {dict get $chain length}]]
puts "scan_description: [llength $described] chains of $total flops ([dict size $flops_in_database] in the level's own\
  netlist), $latch_count lockup latches, $passed buffers and inverters on the connections, written to $output"
