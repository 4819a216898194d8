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

# Read the top's built abstract
# Each pin and the obstructions become lists of {layer x0 y0 x1 y1} in microns from the outline's south-west corner.
proc read_abstract {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set abstract [dict create pins {} uses {} obstructions {} unread {}]
  set section ""
  set pin ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} [string map {; ""} $line]]
    set first [lindex $words 0]
    if {$first eq "PIN"} {
      set section pin
      set pin [lindex $words 1]
      dict set abstract pins $pin {}
    } elseif {$first eq "OBS"} {
      set section obs
    } elseif {$first eq "SIZE"} {
      dict set abstract size [list [lindex $words 1] [lindex $words 3]]
    } elseif {$first eq "USE" && $section eq "pin"} {
      dict set abstract uses $pin [lindex $words 1]
    } elseif {$first eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$first eq "RECT" && $section ne ""} {
      set shape [concat $layer [lrange $words end-3 end]]
      if {$section eq "pin"} {
        dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list $shape]]
      } else {
        dict with abstract {lappend obstructions $shape}
      }
    } elseif {$first eq "POLYGON" && $section ne ""} {
      dict with abstract {lappend unread $line}
    } elseif {$first eq "END" && (($section eq "pin" && [lindex $words 1] eq $pin) || ($section eq "obs" && [llength $words] == 1))} {
      set section ""
    }
  }
  return $abstract
}

# Tell whether rectangles cover a box, all as {x0 y0 x1 y1}
proc covers {rectangles box} {
  lassign $box left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  set inside {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$x0 <= $left && $y0 <= $bottom && $x1 >= $right && $y1 >= $top} {
      return 1
    }
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} continue
    lappend inside $rectangle
    lappend xs [expr {max($x0, $left)}] [expr {min($x1, $right)}]
    lappend ys [expr {max($y0, $bottom)}] [expr {min($y1, $top)}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set found 0
      foreach rectangle $inside {
        lassign $rectangle x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        return 0
      }
    }
  }
  return 1
}

# Check the top's abstract: the LDPC corner, the signal pins and the supply pins
# The abstract is the one that the views stage built from the final database. The pins' layers are those on which
# the floorplan places them: M4 on the west edge and M5 on the south edge.
if {$level eq "plhd"} {
  set abstract_file [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$build/plhd/views/plhd.lef"}]
  if {![file exists $abstract_file]} {
    fail "$abstract_file is missing, so the top's abstract is not checked (it is built with the views)"
  } else {
    puts "check_floorplan: reading the abstract $abstract_file"
    set abstract [read_abstract $abstract_file]
    if {[llength [dict get $abstract unread]]} {
      fail "[llength [dict get $abstract unread]] shapes in the abstract are polygons, which this check does not read"
    }
    set die_um [list [microns [$die dx]] [microns [$die dy]]]
    if {![dict exists $abstract size] || abs([lindex [dict get $abstract size] 0] - [lindex $die_um 0]) > 0.001 ||
        abs([lindex [dict get $abstract size] 1] - [lindex $die_um 1]) > 0.001} {
      fail "the abstract's size [expr {[dict exists $abstract size] ? [dict get $abstract size] : "(none)"}] is not the die's $die_um"
    }

    # Check that the LDPC corner is an obstruction on every routing layer
    # The abstract carries no cut layers, so a via in the corner is kept out by the metal on both its sides.
    if {$corner_blocked} {
      set box [list [microns [expr {[$corner xMin] - [$die xMin]}]] [microns [expr {[$corner yMin] - [$die yMin]}]] \
        [microns [expr {[$corner xMax] - [$die xMin]}]] [microns [expr {[$corner yMax] - [$die yMin]}]]]
      set open {}
      set layers {}
      foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        set rectangles {}
        foreach shape [dict get $abstract obstructions] {
          if {[lindex $shape 0] eq $name} {
            lappend rectangles [lrange $shape 1 end]
          }
        }
        lappend layers $name
        if {![covers $rectangles $box]} {
          lappend open $name
        }
      }
      if {[llength $open]} {
        fail "the abstract leaves the LDPC corner open on [join $open {, }]"
      } else {
        pass [format "the abstract blocks the LDPC corner (%.1f, %.1f) to (%.1f, %.1f) on %s" {*}$box [join $layers {, }]]
      }
    }

    # Check the signal pins' edges and layers against the database's ports
    set wrong {}
    set signals 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      incr signals
      if {![dict exists $abstract pins $name]} {
        lappend wrong "$name (not in the abstract)"
        continue
      }
      set edge [expr {[regexp {^(clk|rst_n|sym_)} $name] ? "west" : "south"}]
      set wanted [dict get {west M4 south M5} $edge]
      set shapes [dict get $abstract pins $name]
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      set touching 0
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {($edge eq "west" && abs($x0) < 0.001) || ($edge eq "south" && abs($y0) < 0.001)} {
          set touching 1
        }
      }
      if {$layers ne [list $wanted] || !$touching} {
        lappend wrong "$name (on [join $layers /], [expr {$touching ? "at" : "off"}] the $edge edge, not $wanted)"
      }
    }
    foreach name [dict keys [dict get $abstract pins]] {
      if {$name ni {VDD VSS} && [$block findBTerm $name] eq "NULL"} {
        lappend wrong "$name (not a port of the database)"
      }
    }
    if {[llength $wrong]} {
      fail "[llength $wrong] signal pins of the abstract are wrong: [lrange $wrong 0 9]"
    } else {
      pass "the abstract's $signals signal pins are on M4 at the west edge and on M5 at the south edge, as the ports"
    }

    # Check that the supply pins are the top straps that the bumps land on
    # The grid makes pins of its M9 straps only, so an M8 pin is allowed and not required. Every strap on a pin
    # layer must be a pin shape. The bump file holds sign-off's feed points, which stand every 2 um along each M9
    # strap under a bump's pad.
    set handle [open signoff/plhd.bumps.toml]
    set bump_text [read $handle]
    close $handle
    foreach net {VDD VSS} {
      set use [expr {[dict exists $abstract uses $net] ? [dict get $abstract uses $net] : "(none)"}]
      if {$use ne [dict get {VDD POWER VSS GROUND} $net]} {
        fail "the abstract's $net pin is USE $use"
      }
      set shapes [expr {[dict exists $abstract pins $net] ? [dict get $abstract pins $net] : {}}]
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      if {"M9" ni $layers || [llength [lsearch -all -inline -not -regexp $layers {^M[89]$}]]} {
        fail "the abstract's $net pin is on [expr {[llength $layers] ? [join $layers {, }] : "no layer"}], not on M9 and at most M8 besides"
      }

      # Match the straps of the database with the pin's shapes
      set straps {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} continue
          set layer [[$wire getTechLayer] getName]
          if {$layer ni $layers} continue
          lappend straps [list $layer [microns [expr {[$wire xMin] - [$die xMin]}]] [microns [expr {[$wire yMin] - [$die yMin]}]] \
            [microns [expr {[$wire xMax] - [$die xMin]}]] [microns [expr {[$wire yMax] - [$die yMin]}]]]
        }
      }
      set unmatched {}
      foreach strap $straps {
        set found 0
        foreach shape $shapes {
          if {[lindex $shape 0] ne [lindex $strap 0]} continue
          set difference 0.0
          foreach a [lrange $shape 1 end] b [lrange $strap 1 end] {
            set difference [expr {max($difference, abs($a - $b))}]
          }
          if {$difference < 0.001} {
            set found 1
            break
          }
        }
        if {!$found} {
          lappend unmatched $strap
        }
      }
      if {![llength $straps]} {
        fail "the database has no strap of $net on [join $layers {, }]"
      } elseif {[llength $unmatched]} {
        fail "[llength $unmatched] of the [llength $straps] [join $layers {, }] straps of $net are no pin of the abstract, such as [lrange $unmatched 0 1]"
      }

      # Find each bump's feed points on a pin shape of its net
      if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $bump_text -> list]} {
        fail "signoff/plhd.bumps.toml has no feed points for $net"
        continue
      }
      set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
      set missed {}
      foreach {match x y} $points {
        set found 0
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set found 1
            break
          }
        }
        if {!$found} {
          lappend missed "($x, $y)"
        }
      }
      if {![llength $points]} {
        fail "signoff/plhd.bumps.toml lists no M9 feed point for $net"
      } elseif {[llength $missed]} {
        fail "[llength $missed] of [expr {[llength $points] / 3}] bump feed points of $net miss the abstract's M9 pins, such as [lrange $missed 0 3]"
      } elseif {![llength $unmatched]} {
        pass [format "%s pins are its %d straps on %s, and all %d bump feed points land on them" \
          $net [llength $straps] [join $layers { and }] [expr {[llength $points] / 3}]]
      }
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
