# Floorplan and scan targets
# Run: LEVEL=plhd_slice|plhd BUILD=build openroad -no_init -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the placed database
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef] {
  read_lef $platform/lef/$lef
}
if {$level eq "plhd"} {
  read_lef $build/plhd_slice/views/plhd_slice.lef
}
foreach stage {floorplan placed} {
  if {![file exists $build/$level/$stage.odb]} {
    puts "check_floorplan: FAIL $build/$level/$stage.odb is missing"
    exit 1
  }
}
read_db $build/$level/placed.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check_floorplan: %s die %.2f x %.2f um" $level [microns [$die dx]] [microns [$die dy]]]

# Sort the ports by edge
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge ""
  set best ""
  foreach {name distance} $distances {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set edge $name
    }
  }
  if {[microns $best] > 1.0} {
    return inside
  }
  return $edge
}

# Check the pin sides
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [port_edge $bterm]
  if {$level eq "plhd_slice"} {
    set wanted south
  } elseif {[regexp {^(clk|rst_n|sym_)} $name]} {
    set wanted west
  } else {
    set wanted south
  }
  if {$edge ne $wanted} {
    lappend wrong "$name ($edge, not $wanted)"
  }
}
if {[llength $wrong]} {
  fail "[llength $wrong] ports on the wrong edge: [lrange $wrong 0 9]"
} else {
  pass "every signal port on its edge"
}

# Check the slice's banks: four on the north edge, two mirrored pairs facing their channels
if {$level eq "plhd_slice"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != 4} {
    fail "expected 4 banks, found [llength $banks]"
  } else {
    set orientations [lmap bank $banks {[lindex $bank 1] getOrient}]
    if {$orientations ne {MY R0 MY R0}} {
      fail "bank orientations west to east are $orientations, not MY R0 MY R0 (pins facing each pair's channel)"
    } else {
      pass "banks in two mirrored pairs, pins facing each pair's channel"
    }
    set north 0
    foreach bank $banks {
      set box [[lindex $bank 1] getBBox]
      if {[microns [expr {[$core yMax] - [$box yMax]}]] > 0.5} {
        incr north
      }
    }
    if {$north} {
      fail "$north banks are not on the north edge of the core"
    } else {
      pass "banks on the north edge"
    }
  }

  # Starting utilization: standard cells of the floorplan over the core less banks and their halos
  # The database keeps no halo on the banks, so take the one that the floorplan script sets.
  set handle [open flow/slice_floorplan.tcl]
  set script [read $handle]
  close $handle
  if {![regexp -line {^set halo ([0-9.]+)} $script -> halo_um]} {
    fail "flow/slice_floorplan.tcl sets no halo"
    set halo_um 0.0
  }
  set halo_dbu [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $build/$level/floorplan.odb
  set start [[$start_db getChip] getBlock]
  set cell_area 0.0
  set blocked 0.0
  set core_box [$start getCoreArea]
  set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[$master isBlock]} {
      set x0 [expr {max([$box xMin] - $halo_dbu, [$core_box xMin])}]
      set y0 [expr {max([$box yMin] - $halo_dbu, [$core_box yMin])}]
      set x1 [expr {min([$box xMax] + $halo_dbu, [$core_box xMax])}]
      set y1 [expr {min([$box yMax] + $halo_dbu, [$core_box yMax])}]
      set area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
      set blocked [expr {$blocked + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
  if {abs($utilization - 54.0) > 2.0} {
    fail [format "starting utilization %.1f%%, target 54%% +- 2" $utilization]
  } else {
    pass [format "starting utilization %.1f%% (cells %.0f um2, core %.0f um2, banks and %.1f um halos %.0f um2)" \
      $utilization $cell_area $core_area $halo_um $blocked]
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 2.0) > 0.1} {
    fail [format "outline ratio %.2f, not 2:1 landscape" $ratio]
  } else {
    pass [format "outline %.2f:1 landscape" $ratio]
  }
}

# Check the top's slices, channels and the LDPC keep-out
if {$level eq "plhd"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "plhd_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 4} {
    fail "expected 4 slices, found [llength $slices]"
  }
  foreach slice $slices {
    if {[$slice getOrient] ne "R0"} {
      fail "[$slice getName] is [$slice getOrient], not R0"
    }
  }
  set channels {}
  foreach first $slices {
    foreach second $slices {
      if {$first eq $second} continue
      set a [$first getBBox]
      set b [$second getBBox]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set gap_x [expr {[$b xMin] - [$a xMax]}]
      if {$overlap_y > 0 && $gap_x >= 0} {
        lappend channels [list [$first getName] [$second getName] [microns $gap_x]]
      }
    }
  }
  set wide 0
  foreach channel $channels {
    lassign $channel first second gap
    set nearest 1
    foreach other $channels {
      if {[lindex $other 0] eq $first && [lindex $other 2] < $gap} {
        set nearest 0
      }
    }
    if {$nearest && $gap > 12.0} {
      fail [format "channel %s to %s is %.2f um, over 12" $first $second $gap]
      incr wide
    } elseif {$nearest} {
      pass [format "channel %s to %s is %.2f um" $first $second $gap]
    }
  }
  if {![llength $channels]} {
    fail "no two slices stand side by side"
  }

  # The LDPC corner must be blocked for placement and routing on every layer
  set corner_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set corner_blocked 1
      set corner $box
    }
  }
  if {!$corner_blocked} {
    fail "no placement blockage in the north-east corner"
  } else {
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$corner xMin] && [$box yMin] <= [$corner yMin] && [$box xMax] >= [$corner xMax] && [$box yMax] >= [$corner yMax]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {$layer ni $layers} {
        lappend missing $layer
      }
    }
    if {[llength $missing]} {
      fail "the LDPC corner has no routing blockage on [join $missing {, }]"
    } else {
      pass [format "LDPC corner %.1f x %.1f um blocked for placement and on M1 to M9" \
        [microns [$corner getDX]] [microns [$corner getDY]]]
    }
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$corner xMin] && [$box yMax] > [$corner yMin] && [$box xMin] < [$corner xMax] && [$box yMin] < [$corner yMax]} {
        incr inside
      }
    }
    if {$inside} {
      fail "$inside instances lie in the LDPC corner"
    }
  }
}

# Check the chains
proc chain_lengths {file} {
  if {![file exists $file]} {
    return {}
  }
  set lengths {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain\s+\d+\s+\S+\s+\S+\s+(\d+)} $line -> length]} {
      lappend lengths $length
    }
  }
  close $handle
  return $lengths
}
set lengths [chain_lengths $build/$level/scan_chains.txt]
if {![llength $lengths]} {
  fail "no chain in $build/$level/scan_chains.txt"
} elseif {$level eq "plhd_slice"} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {[llength $lengths] != 4} {
    fail "[llength $lengths] chains, not 4"
  } elseif {$shortest < 0.95 * $longest} {
    fail "chains $lengths are not within 5% of the longest"
  } else {
    pass "4 chains of $lengths flops, within 5% of the longest"
  }
} else {
  set slice_lengths [chain_lengths $build/plhd_slice/scan_chains.txt]
  if {![llength $slice_lengths]} {
    fail "no slice chain description to compare the top's chains with"
  } else {
    set limit [tcl::mathfunc::min {*}$slice_lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > $limit} {
      fail "top chain of $longest elements is longer than the shortest slice chain ($limit)"
    } else {
      pass "top chains $lengths, none longer than a slice chain ($limit)"
    }
  }
}

# Check the routing layers the flow sets
set wanted [expr {$level eq "plhd" ? "M7" : "M6"}]
set handle [open Makefile]
set makefile [read $handle]
close $handle
set prefix [expr {$level eq "plhd" ? "TOP" : "SLICE"}]
set found [regexp -all -inline "openroad_stage,$level,(M\\d)," $makefile]
set layers [lsort -unique [lmap {match layer} $found {set layer}]]
if {$layers ne [list $wanted]} {
  fail "the flow routes $level up to [join $layers {, }], not $wanted"
} else {
  pass "the flow routes $level up to $wanted"
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures targets missed"
  exit 1
}
puts "check_floorplan: $level passed"
