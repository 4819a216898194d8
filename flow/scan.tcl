# Scan insertion
# OpenROAD's scan_replace does not work with the ASAP7 scan flops, so flops are swapped and chains stitched here.

# Return an instance's name as the netlist and the timer write it
proc scan_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Return the loads that a net reaches through buffers and inverters, as {instance pin}
proc scan_loads {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Return the clock port that drives a flop, through buffers, inverters and clock gates
proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input {A CLK} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Return the instances of plhd_sync2 that synthesis recorded
proc scan_synchronizers {scopes_file} {
  set found {}
  set file [open $scopes_file]
  foreach line [split [read $file] \n] {
    if {[lindex $line 1] eq "plhd_sync2"} {
      lappend found [lindex $line 0]
    }
  }
  close $file
  return $found
}

# Swap the flops of the scan clocks for scan flops
# Flops of other clocks (the TAP) and both stages of each reset synchronizer stay plain. DFFHQNxN becomes SDFHxN
# of the same threshold voltage under the same name, and its SE pin joins scan_en. The masters differ in pins,
# so each flop is replaced rather than swapped.
proc scan_swap {scan_clocks reset_ports scopes_file} {
  set block [ord::get_db_block]

  # Find the synchronizers that the reset ports feed
  set reset_flops {}
  foreach port $reset_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
      continue
    }
    foreach load [scan_loads [$term getNet]] {
      set name [scan_name [lindex $load 0]]
      foreach scope [scan_synchronizers $scopes_file] {
        if {[string first "$scope." $name] != 0} {
          continue
        }
        puts "scan: $scope synchronizes $port and stays off the chains"
        foreach inst [$block getInsts] {
          if {[string first "$scope." [scan_name $inst]] == 0} {
            lappend reset_flops $inst
          }
        }
      }
    }
  }

  # Swap the rest
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    if {[scan_clock $inst] ni $scan_clocks || $inst in $reset_flops} {
      lappend kept $inst
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops, [llength $kept] kept plain"
  foreach inst $kept {
    puts "scan:   plain [scan_name $inst] ([[$inst getMaster] getName], clock [scan_clock $inst])"
  }
}

# Group the scan flops into units that stay together
# A synchronizer's two stages form one unit in stage order, so that no chain ends on its first stage.
proc scan_units {scopes_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [scan_name $inst] $inst
    }
  }
  set units {}
  foreach scope [scan_synchronizers $scopes_file] {
    set stages {}
    dict for {name inst} $flops {
      if {[string first "$scope." $name] == 0} {
        lappend stages $inst
      }
    }
    if {[llength $stages] != 2} {
      continue
    }
    lassign $stages first second
    if {[lsearch -index 0 [scan_loads [[$first findITerm QN] getNet]] $second] < 0} {
      lassign [list $second $first] first second
    }
    lappend units [list $first $second]
    dict unset flops [scan_name $first]
    dict unset flops [scan_name $second]
  }
  dict for {name inst} $flops {
    lappend units [list $inst]
  }
  return $units
}

# Stitch chains in placement order
# Units run up and down columns 4 um wide from west to east, the APB clock's flops first, and are cut into chains of
# equal length. A DLLx1 lockup latch, open while its clock is low, joins a flop of one clock to a flop of the other.
proc scan_stitch {chain_count first_port units description} {
  set block [ord::get_db_block]
  set column [expr {4.0 * [$block getDbUnitsPerMicron]}]

  # Order units by clock and position
  set keyed {}
  foreach unit $units {
    set inst [lindex $unit 0]
    lassign [$inst getLocation] x y
    set index [expr {int($x / $column)}]
    set height [expr {$index % 2 ? -$y : $y}]
    set rank [expr {[scan_clock $inst] eq "apb_pclk" ? 0 : 1}]
    lappend keyed [list $rank $index $height $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

  # Cut into chains of nearly equal length
  set total 0
  foreach item $keyed {
    incr total [llength [lindex $item 3]]
  }
  set chains {}
  set chain {}
  set filled 0
  foreach item $keyed {
    lappend chain {*}[lindex $item 3]
    incr filled [llength [lindex $item 3]]
    if {[llength $chains] < $chain_count - 1 && $filled >= round(double($total) * ([llength $chains] + 1) / $chain_count)} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain

  # Connect each chain and describe it
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set file [open $description w]
  puts $file "# Scan chains of [$block getName]"
  puts $file "# A chain line gives the chain's number, scan input, scan output and length. The element lines that follow"
  puts $file "# run from scan input to scan output and give the position, instance, cell, clock, and 1 where the element's"
  puts $file "# register value (the RTL's, the complement of QN) is the complement of the bit shifted in. SDFH flops have"
  puts $file "# only QN, so every flop inverts the chain, while a lockup latch passes its bit unchanged. The scan output is"
  puts $file "# the complement of the last flop's register value."
  set latches 0
  set lengths {}
  set index 0
  foreach chain $chains {
    set number [expr {$first_port + $index}]
    set previous_net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set previous_clock ""
    set previous_clock_net "NULL"
    set previous_inst "NULL"
    set inverted 0
    set position 0
    puts $file "chain $index scan_in\[$number\] scan_out\[$number\] [llength $chain]"
    foreach inst $chain {
      set clock [scan_clock $inst]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set name "scan_lockup_${number}_$latches"
        set latch [odb::dbInst_create $block $latch_master $name]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect $previous_clock_net
        set previous_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous_net
        puts $file "[incr position] $name DLLx1_ASAP7_75t_R $previous_clock $inverted"
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      puts $file "[incr position] [scan_name $inst] [[$inst getMaster] getName] $clock $inverted"
      set inverted [expr {1 - $inverted}]
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_qn_[$inst getId]"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_clock $clock
      set previous_clock_net [[$inst findITerm CLK] getNet]
      set previous_inst $inst
    }
    scan_drive_output [$block findBTerm "scan_out\[$number\]"] $previous_net
    lappend lengths [llength $chain]
    incr index
  }
  close $file
  puts "scan: [llength $chains] chains of [join $lengths {, }] flops, $latches lockup latches, described in $description"
  return $lengths
}

# Move a scan output from its tie to the end of its chain
# The RTL ties scan outputs low, so the tie and any buffer that now drive nothing are removed.
proc scan_drive_output {term net} {
  set old [$term getNet]
  $term disconnect
  $term connect $net
  while {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $old
    set old "NULL"
    if {$driver eq "NULL"} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set old [$iterm getNet]
      }
    }
    puts "scan: removed [scan_name $driver], which drove only a scan output"
    odb::dbInst_destroy $driver
  }
}

# Take top flops for the slice chains
# The top's own chains may be no longer than a slice chain. The top's flops beyond that join the slice chains at
# the top, ahead of each slice's scan input, so each slice chain takes the core-clock flops nearest its pin in
# turn. Returns the remaining units and, for each port, the units that go ahead of its slice chain.
proc scan_share_with_slices {units count slices} {
  set block [ord::get_db_block]
  set pins {}
  foreach slice $slices {
    foreach chain {0 1 2 3} {
      lappend pins [[[$block findInst $slice] findITerm "scan_in\[$chain\]"] getBBox]
    }
  }
  set taken [lrepeat [llength $pins] {}]
  set free {}
  foreach unit $units {
    if {[scan_clock [lindex $unit 0]] eq "clk"} {
      lappend free $unit
    }
  }
  set port 0
  while {$count > 0 && [llength $free]} {
    set pin [lindex $pins $port]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best 0
    set nearest ""
    set index 0
    foreach unit $free {
      lassign [[lindex $unit 0] getLocation] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index
    }
    set unit [lindex $free $best]
    set free [lreplace $free $best $best]
    lset taken $port [concat [lindex $taken $port] [list $unit]]
    incr count -[llength $unit]
    set port [expr {($port + 1) % [llength $pins]}]
  }
  set shared [concat {*}[concat {*}$taken]]
  set own {}
  foreach unit $units {
    if {[lindex $unit 0] ni $shared} {
      lappend own $unit
    }
  }
  return [list $own $taken]
}

# Stitch top flops ahead of a slice chain and describe the whole chain
# The flops run from the farthest to the nearest, and a DLLx1 lockup latch on the last flop's clock feeds the slice.
proc scan_stitch_block {port slice chain units slice_length file} {
  set block [ord::get_db_block]
  set flops [concat {*}$units]
  set inst [$block findInst $slice]
  set slice_pin [$inst findITerm "scan_in\[$chain\]"]
  set name [string map {\\ {}} $slice]
  if {![llength $flops]} {
    puts $file "block scan_in\[$port\] scan_out\[$port\] $name $chain $slice_length"
    return
  }
  puts $file "block scan_in\[$port\] scan_out\[$port\] $name $chain [expr {[llength $flops] + $slice_length}]"

  # Order from the farthest unit to the nearest
  set box [$slice_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] ux uy
    lappend keyed [list [expr {abs($ux - $x) + abs($uy - $y)}] $unit]
  }
  set flops [concat {*}[lmap item [lsort -integer -decreasing -index 0 $keyed] {lindex $item 1}]]

  # Connect the flops, the latch and the slice pin
  set previous_net [$slice_pin getNet]
  $slice_pin disconnect
  set inverted 0
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous_net
    puts $file "[incr position] [scan_name $flop] [[$flop getMaster] getName] [scan_clock $flop] $inverted"
    set inverted [expr {1 - $inverted}]
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_qn_[$flop getId]"]
      [$flop findITerm QN] connect $previous_net
    }
  }
  set last [lindex $flops end]
  set latch_name "scan_lockup_slice_$port"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $latch_name]
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous_net
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set latch_net [odb::dbNet_create $block ${latch_name}_q]
  [$latch findITerm Q] connect $latch_net
  $slice_pin connect $latch_net
  puts $file "[incr position] $latch_name DLLx1_ASAP7_75t_R [scan_clock $last] $inverted"
  puts $file "[incr position] $name plhd_slice clk $inverted"
}
