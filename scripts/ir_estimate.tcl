# Top grid IR estimate
# Run: openroad -no_init -exit scripts/ir_estimate.tcl (make top-ir), on build/plhd/pdn.odb or IR_DB

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "ir estimate: FAILED $message"
  exit 1
}

set database [setting IR_DB build/plhd/pdn.odb]
set slice_dir [setting SLICE_DIR build/plhd_slice]
set bumps [setting BUMPS signoff/plhd.bumps.toml]
set out [setting IR_OUT build/plhd/ir]
set limit [setting IR_LIMIT 1.9]
set nets [setting IR_NETS {VDD VSS}]
set supply 0.7

# Powers of the sign-off run R28 (mW)
# A slice counts with its own run's power (R23). The top's own cells take the rest of R28's 279.836 mW less the
# history macros' 2 mW each.
set slice_mw [setting SLICE_MW 61.8511]
set macro_mw [setting MACRO_MW 2.0]
set own_mw [setting OWN_MW 24.43]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Read the grid
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $database $bumps $slice_dir/views/plhd_slice.lef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $slice_dir/views/plhd_slice.lef
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*]] end]
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
puts "ir estimate: $database, feed points from $bumps"

# Take sign-off's resistances
# These are the kit's, with 0.01 for M8 and M9, whatever the grid stage set for extraction.
set file [open $platform/setRC.tcl]
foreach {-> kind name value} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} [read $file]] {
  set resistance($name) $value
}
close $file
set resistance(M8) 0.01
set resistance(M9) 0.01
if {[llength [array names resistance]] != 17} {
  fail "expected 17 layer and via resistances, found [llength [array names resistance]]"
}

# Write each net's feed points
# Sign-off takes each point as a 1.6 um square on M9.
set file [open $bumps]
set text [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    fail "$bumps has no sources.$net"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
  if {![llength $points]} {
    fail "$bumps has no M9 feed point for $net"
  }
  set file [open $out/$net.sources w]
  foreach {-> x y} $points {
    puts $file "$x,$y,1.6,[expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $file
  puts "ir estimate: $net fed at [expr {[llength $points] / 3}] points"
}

# Give every instance its power
# On a grid database the top's cells are not placed yet, so their power is spread evenly over the taps, which stand
# on every row. Once cells are placed, it is spread over them by area.
set placed {}
set taps {}
set macros {}
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set_pdnsim_inst_power -inst $name -power 0.0
  if {[$master getName] eq "plhd_slice"} {
    lappend found $name
  } elseif {[$master getName] eq "fakeram_256x64"} {
    lappend macros $name
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps $name
  } elseif {[$inst isPlaced] && [$master getType] ne "CORE_SPACER"} {
    lappend placed [list $name [expr {[$master getWidth] * [$master getHeight]}]]
  }
}
foreach slice $slices {
  if {$slice ni $found} {
    fail "no instance $slice"
  }
  set_pdnsim_inst_power -inst $slice -power [expr {$slice_mw * 1e-3}]
}
foreach macro $macros {
  set_pdnsim_inst_power -inst $macro -power [expr {$macro_mw * 1e-3}]
}
if {[llength $placed] > 1000} {
  set area 0.0
  foreach item $placed {
    set area [expr {$area + [lindex $item 1]}]
  }
  foreach item $placed {
    set_pdnsim_inst_power -inst [lindex $item 0] -power [expr {$own_mw * 1e-3 * [lindex $item 1] / $area}]
  }
  puts "ir estimate: top's own $own_mw mW over [llength $placed] placed cells"
} elseif {[llength $taps]} {
  foreach tap $taps {
    set_pdnsim_inst_power -inst $tap -power [expr {$own_mw * 1e-3 / [llength $taps]}]
  }
  puts "ir estimate: top's own $own_mw mW over [llength $taps] taps"
} else {
  fail "neither placed cells nor taps to carry the top's own power"
}
puts "ir estimate: slices $slice_mw mW each, [llength $macros] history macros $macro_mw mW each"

# Solve one net and return each slice's drop in % of the supply
proc solve {net tag} {
  global out slices supply
  set file $out/$net.$tag.voltage.csv
  file delete $file
  puts "ir estimate: solving $net ($tag)"
  if {[catch {analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $file} message]} {
    fail "analysis of $net ($tag) did not run: $message"
  }
  if {![file readable $file]} {
    fail "analysis of $net ($tag) wrote no voltages"
  }
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] == 6 && [lindex $fields 0] in $slices} {
      set voltage([lindex $fields 0]) [lindex $fields 5]
    }
  }
  close $stream
  set drops {}
  foreach slice $slices {
    if {![info exists voltage($slice)]} {
      fail "analysis of $net ($tag) gave no voltage at $slice"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage($slice) : $voltage($slice)}]
    lappend drops $slice [expr {100.0 * $drop / $supply}]
  }
  return $drops
}

# Set sign-off's resistances, with one group of layers scaled
proc set_resistances {group scale} {
  global resistance
  foreach name [array names resistance] {
    set value $resistance($name)
    if {$name in $group} {
      set value [expr {$value * $scale}]
    }
    if {[string match V* $name]} {
      set_layer_rc -via $name -resistance $value
    } else {
      set_layer_rc -layer $name -resistance $value
    }
  }
}

# Solve both nets
foreach net $nets {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL" || ![llength [$db_net getSWires]]} {
    fail "$database has no grid on $net"
  }
  if {[catch {set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]} message]} {
    fail "cannot set the voltage of $net: $message"
  }
}
set_resistances {} 1.0
set failures 0
foreach net $nets {
  set drop($net) [solve $net full]
}
puts ""
puts [format "%-10s%s" slice [join [lmap net $nets {format " %14s" "$net drop %"}] ""]]
foreach slice $slices {
  set row [format "%-10s" $slice]
  foreach net $nets {
    set value [dict get $drop($net) $slice]
    append row [format " %9.3f%s" $value [expr {$value > $limit ? " over" : "     "}]]
    if {$value > $limit} {
      incr failures
    }
  }
  puts $row
}
foreach net $nets {
  lassign [lsort -real -decreasing -stride 2 -index 1 $drop($net)] where($net) worst($net)
  puts [format "ir estimate: worst %s %.3f%% at %s (%.2f mV), limit %.1f%%" $net $worst($net) $where($net) \
    [expr {10.0 * $worst($net) * $supply}] $limit]
}

# Break the worst drop of each net down by grid level
# Drop is a sum of resistance times current, so scaling one group's resistances by 1 + e moves the drop by e times
# that group's share, and the shares add up to the drop.
if {[setting IR_BREAKDOWN 0]} {
  set groups [list \
    "bump to M9 (M9)" {M9} \
    "M9 to M8 (V8, M8)" {V8 M8} \
    "M8 to M7 (V7, M7)" {V7 M7} \
    "M7 into M6 pins (V6, M6)" {V6 M6}]
  set step 0.1
  foreach net $nets {
    puts ""
    puts "ir estimate: $net at $where($net), [format %.3f $worst($net)]%"
    set total 0.0
    foreach {label group} $groups {
      set_resistances $group [expr {1.0 + $step}]
      set moved [dict get [solve $net [lindex $group 0]] $where($net)]
      set share [expr {($moved - $worst($net)) / $step}]
      set total [expr {$total + $share}]
      puts [format "  %-26s %6.3f%%  %5.1f%% of the drop" $label $share [expr {100.0 * $share / $worst($net)}]]
    }
    set rest [expr {$worst($net) - $total}]
    puts [format "  %-26s %6.3f%%  %5.1f%% of the drop" "M5 and below (the rest)" $rest [expr {100.0 * $rest / $worst($net)}]]
    set_resistances {} 1.0
  }
}

puts ""
if {$failures} {
  fail "$failures slice drops over $limit%"
}
if {[lsort $nets] ne {VDD VSS}} {
  fail "only $nets solved, both rails are needed for a pass"
}
puts "ir estimate: PASSED, every slice within $limit% on both rails"
