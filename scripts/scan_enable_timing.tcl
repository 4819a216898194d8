# Scan enable timing from the port to every scan flop

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$level ni {plhd plhd_slice} || $corner ni {SS FF}} {
  puts "scan_enable_timing: FAIL LEVEL must be plhd or plhd_slice and CORNER SS or FF, not '$level' and '$corner'"
  puts "scan_enable_timing: FAILED"
  exit 1
}
set out [expr {[info exists ::env(SCAN_ENABLE_OUT)] ? $::env(SCAN_ENABLE_OUT) : "build/scan_enable/${level}_$corner"}]
file mkdir $out
puts "scan_enable_timing: level $level, corner $corner, reports in $out"

# Load the shared steps
set prefix scan_enable_timing
set subject $level
source scripts/timing_common.tcl

if {$level eq "plhd"} {
  set top_netlist [input_file SCAN_ENABLE_TOP_NETLIST build/signoff/plhd/layout/final.v build/plhd/final.v]
  set top_spef [input_file SCAN_ENABLE_TOP_SPEF build/signoff/plhd/parasitics/$corner.spef build/plhd/final.spef]
}
set slice_netlist [input_file SCAN_ENABLE_SLICE_NETLIST build/signoff/plhd_slice/layout/final.v build/plhd_slice/final.v]
set slice_spef [input_file SCAN_ENABLE_SLICE_SPEF build/signoff/plhd_slice/parasitics/$corner.spef build/plhd_slice/final.spef]
set sdc [input_file SCAN_ENABLE_SDC constraints/$level/shift.sdc constraints/$level/shift.sdc]
if {$sdc eq "none"} {
  fail "the constraints cannot be left out"
  finish
}
set clocks [expr {[info exists ::env(SCAN_ENABLE_CLOCKS)] ? $::env(SCAN_ENABLE_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
  fail "SCAN_ENABLE_CLOCKS must be propagated or ideal, not '$clocks'"
  finish
}

# Read the corner's cells and the SRAM
read_cells $corner

# Link the level, the top over the slice's own netlist
foreach netlist [expr {$level eq "plhd" ? [list $slice_netlist $top_netlist] : [list $slice_netlist]}] {
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
    finish
  }
}
if {[catch {link_design $level} message] || [catch {get_cells *}]} {
  fail "cannot link $level: $message"
  finish
}
set slices {}
if {$level eq "plhd"} {
  set slices [top_slices]
}
set leaves [count_leaves]
puts "scan_enable_timing: linked $level[expr {[llength $slices] ? " with [join $slices {, }]" : ""}], $leaves leaf instances"
set port [get_ports -quiet scan_en]
if {$port eq ""} {
  fail "$level has no scan_en port"
  finish
}

# Read each level's parasitics
# Read them before the constraints, whose port delays are measured from timed clock pins.
set spefs [list $slice_spef]
if {$level eq "plhd"} {
  set spefs [list $top_spef $slice_spef]
  if {($top_spef eq "none") != ($slice_spef eq "none")} {
    fail "parasitics are given for one level only"
    finish
  }
}
if {$slice_spef eq "none"} {
  puts "scan_enable_timing: no parasitics, so wires are ideal and the figures are not sign-off figures"
} else {
  if {$level eq "plhd"} {
    set status [catch {
      read_spef $top_spef
      foreach slice $slices {
        read_spef -path $slice $slice_spef
      }
    } message]
  } else {
    set status [catch {read_spef $slice_spef} message]
  }
  if {$status} {
    fail "cannot read the parasitics: $message"
    finish
  }
  check_annotation $spefs
}

# Take the shift mode's clocks, test modes, drivers, loads and derates without the hold on scan_en
# What stands after the line that loads the sign-off command's port-budget procedures is read below, for the
# scan_en delay alone.
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set split [lsearch -regexp $lines {^\s*source\s+\S*sdc\.tcl\s*$}]
if {$split < 0} {
  fail "$sdc does not load the port-budget procedures, so it gives no delay for scan_en"
  finish
}
set head [lrange $lines 0 [expr {$split - 1}]]
set held [lsearch -all -regexp $head {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$}]
if {[llength $held] != 1} {
  fail "$sdc holds scan_en at 1 on [llength $held] lines before line [expr {$split + 1}], not on exactly one"
  finish
}
set held [lindex $held 0]
set handle [open $out/clocks.sdc w]
puts $handle "# Written by scripts/scan_enable_timing.tcl from $sdc, lines 1 to $split without line [expr {$held + 1}]"
puts $handle [join [lreplace $head $held $held] \n]
close $handle
if {[catch {read_sdc $out/clocks.sdc} message]} {
  fail "cannot read $out/clocks.sdc: $message"
  finish
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
  if {[$clock is_propagated] != ($clocks eq "propagated")} {
    fail "clock [get_property $clock name] is not $clocks after the constraints"
  }
}
set held_value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
if {$held_value in {0 1}} {
  fail "scan_en is still held at $held_value after line [expr {$held + 1}] of $sdc is left out"
}
puts "scan_enable_timing: read $out/clocks.sdc, clocks $clocks, scan_en free"

# Let the clock gates that scan mode holds open pass the clock
open_held_gates "shift mode"

# Find the scan_en delay in the port section
# The slice's SDC gives scan_en no delay, because every mode holds it by case analysis, so it takes the delay of
# the scan inputs, which the tester drives in the same way.
set before $failures
set references {}
set port_sets {}
set delays {}
set number $split
foreach line [lrange $lines $split end] {
  incr number
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set references $variable $clock
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]\s*$} $line -> variable patterns]} {
    dict set port_sets $variable [string trim $patterns \{\}]
  } elseif {[regexp {^\s*set_input_delay\s+\{\*\}\$(\w+)\s+(.*)$} $line -> variable rest]} {
    if {![dict exists $references $variable] || [dict get $references $variable] ne "clk"} continue
    if {![regexp {^((?:-\w+\s+)*)(-?[0-9.]+)\s+(\S.*)$} $rest -> options value objects]} {
      fail "cannot read line $number of $sdc: $line"
      continue
    }
    if {[regexp {^\$(\w+)$} [string trim $objects] -> name] && [dict exists $port_sets $name]} {
      set patterns [dict get $port_sets $name]
    } elseif {![regexp {^\[get_ports\s+(\{[^\}]*\}|\S+)\]$} [string trim $objects] -> patterns]} {
      fail "cannot read the ports of line $number of $sdc: $line"
      continue
    }
    set names [lmap object [get_ports -quiet [string trim $patterns \{\}]] {get_full_name $object}]
    lappend delays [dict create number $number line $line options $options value $value names $names]
  }
}
set chosen {}
foreach delay $delays {
  if {"scan_en" in [dict get $delay names]} {
    lappend chosen $delay
  }
}
set source_ports scan_en
if {![llength $chosen] && $level eq "plhd_slice"} {
  foreach delay $delays {
    if {[llength [lsearch -glob [dict get $delay names] scan_in*]]} {
      lappend chosen $delay
    }
  }
  set source_ports "the scan inputs"
}
set budget {}
foreach delay $chosen {
  set sides [lsearch -all -inline -regexp [dict get $delay options] {^-(max|min)$}]
  if {[llength [dict get $delay options]] != [llength $sides]} {
    fail "cannot take the options of line [dict get $delay number] of $sdc: [dict get $delay line]"
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach side $sides {
    set side [string range $side 1 end]
    if {[dict exists $budget $side]} {
      fail "$sdc gives $source_ports more than one $side delay against clk, on lines [dict get $budget $side number] and [dict get $delay number]"
    }
    dict set budget $side [dict create value [dict get $delay value] number [dict get $delay number]]
  }
}
foreach side {max min} {
  if {![dict exists $budget $side]} {
    fail "$sdc gives $source_ports no $side input delay against clk"
  }
}
if {$failures > $before} {
  finish
}

# Measure the mean clock arrival at the level's own registers of clk
set levels [registers_by_level clk]
if {![dict exists $levels top]} {
  fail "clk reaches none of the $level's own registers"
  finish
}
set registers [dict get $levels top]
set mean {}
foreach side {max min} {
  dict set mean $side [mean_insertion $registers $side]
}
puts [format "scan_enable_timing: mean clk arrival over %d registers of %s: %.1f ps late, %.1f ps early" \
  [llength $registers] $level [dict get $mean max] [dict get $mean min]]

# Write the scan_en delay against the mean arrival
set handle [open $out/scan_en.sdc w]
puts $handle "# Written by scripts/scan_enable_timing.tcl from the delays of $source_ports in $sdc, in ps against the mean clk arrival at $corner"
foreach side {max min} {
  set value [dict get $budget $side value]
  set delay [expr {$value + [dict get $mean $side]}]
  puts $handle [format "set_input_delay -clock clk -%s %.1f \[get_ports scan_en\]" $side $delay]
  puts [format "scan_enable_timing: scan_en -%s delay %s ps from line %d of %s, %.1f ps against clk" \
    $side $value [dict get $budget $side number] $sdc $delay]
}
close $handle
if {[catch {read_sdc $out/scan_en.sdc} message]} {
  fail "cannot read $out/scan_en.sdc: $message"
  finish
}

# Find the SE pin of every scan flop
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
set se_pins [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SE"]
set se_names {}
set counts {}
foreach pin $se_pins {
  set name [get_full_name $pin]
  dict set se_names $name 1
  set part [lindex [split $name /] 0]
  dict incr counts [expr {$part in $slices ? $part : $level}]
}
puts "scan_enable_timing: [llength $se_pins] SE pins on [llength $flops] scan flops"
dict for {part count} $counts {
  puts "scan_enable_timing:   $part $count"
}
if {![llength $se_pins]} {
  fail "$level has no scan flops"
  finish
}
if {[llength $se_pins] != [llength $flops]} {
  fail "[llength $flops] scan flops have [llength $se_pins] SE pins"
}

# Time scan_en to every endpoint, rising and falling, for setup and hold
# A path group keeps at most its count of paths, so the count is set above every endpoint that scan_en could reach.
set limit [expr {2 * [llength $se_pins] + 1000}]
set results {}
set others {}
foreach transition {rise fall} {
  foreach side {max min} {
    set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count $limit -endpoint_path_count 1]
    if {[llength $ends] >= $limit} {
      fail "scan_en $transition reaches $limit endpoints or more, past what this script collects"
    }
    if {![llength $ends]} {
      continue
    }
    set start ""
    foreach point [get_property [lindex $ends 0] points] {
      if {[get_full_name [get_property $point pin]] eq "scan_en"} {
        set start [get_property $point arrival]
        break
      }
    }
    if {$start eq ""} {
      fail "the worst path from scan_en $transition does not start at its port"
      finish
    }
    dict set results $transition,$side,start $start
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set slack [sta::time_sta_ui [$end slack]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set row [list $slack [expr {$arrival - $start}]]
      if {[dict exists $se_names $name]} {
        dict set results $transition,$side,pins $name $row
      } else {
        dict set others $name $transition,$side [concat $row [$end check_role]]
      }
    }
  }
}

# Require a finite slack at every SE pin
foreach transition {rise fall} {
  foreach side {max min} {
    set key $transition,$side,pins
    set timed [expr {[dict exists $results $key] ? [dict get $results $key] : {}}]
    set untimed {}
    foreach pin $se_pins {
      set name [get_full_name $pin]
      if {![dict exists $timed $name] || abs([lindex [dict get $timed $name] 0]) > 1e20} {
        lappend untimed $name
      }
    }
    if {[llength $untimed]} {
      fail "[llength $untimed] SE pins have no timed [expr {$side eq "max" ? "setup" : "hold"}] path from scan_en [expr {$transition eq "rise" ? "rising" : "falling"}], such as [join [lrange $untimed 0 4] {, }]"
    }
  }
}

# List the other timed loads of the scan_en tree
set listed 0
puts "scan_enable_timing: [dict size $others] other timed loads of scan_en"
dict for {name sides} $others {
  if {[incr listed] > 20} {
    puts "scan_enable_timing:   and [expr {[dict size $others] - 20}] more in $out/other_loads.rpt"
    break
  }
  set fields {}
  dict for {key row} $sides {
    lassign [split $key ,] transition side
    lassign $row slack settle role
    lappend fields [format "%s %s %.1f ps" $transition $role $slack]
  }
  puts "scan_enable_timing:   $name: [join $fields {, }]"
}
set handle [open $out/other_loads.rpt w]
puts $handle "# Timed loads of scan_en other than SE pins at $corner: transition, check and slack in ps"
dict for {name sides} $others {
  dict for {key row} $sides {
    lassign [split $key ,] transition side
    lassign $row slack settle role
    puts $handle [format "%s %s %s %.1f" $name $transition $role $slack]
  }
}
close $handle

# Return the lowest or highest value in one column of a dict of rows, with its key
proc worst {rows index sense} {
  set best {}
  dict for {name row} $rows {
    set value [lindex $row $index]
    if {![llength $best] || ($sense eq "low" ? $value < [lindex $best 0] : $value > [lindex $best 0])} {
      set best [list $value $name]
    }
  }
  return $best
}

# Report the worst slack and the latest settling, for scan_en rising and falling
foreach transition {rise fall} {
  set label [expr {$transition eq "rise" ? "rising" : "falling"}]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set key $transition,$side,pins
    if {![dict exists $results $key]} {
      fail "scan_en $label reaches no SE pin for $check"
      continue
    }
    set rows [dict get $results $key]
    dict for {name sides} $others {
      if {[dict exists $sides $transition,$side]} {
        dict set rows $name [dict get $sides $transition,$side]
      }
    }
    lassign [worst $rows 0 low] slack pin
    puts [format "scan_enable_timing: scan_en %s, worst %s slack %.1f ps at %s" $label $check $slack $pin]
    if {$slack < 0} {
      fail [format "scan_en %s misses %s by %.1f ps at %s" $label $check [expr {-$slack}] $pin]
    }
  }

  # Find the latest SE pin of each part and of the level
  if {![dict exists $results $transition,max,pins]} continue
  set rows [dict get $results $transition,max,pins]
  set start [dict get $results $transition,max,start]
  set parts [dict create all $rows]
  if {[llength $slices]} {
    dict set parts top [dict filter $rows script {name row} {expr {[lindex [split $name /] 0] ni $slices}}]
    foreach slice $slices {
      dict set parts $slice [dict filter $rows key $slice/*]
    }
  }
  dict for {part part_rows} $parts {
    if {![dict size $part_rows]} continue
    lassign [worst $part_rows 1 high] settle pin
    set slack [lindex [dict get $rows $pin] 0]
    switch -- $part {
      all {set where "every SE pin"}
      top {set where "the top's own SE pins"}
      default {set where "the SE pins of $part"}
    }
    puts [format "scan_enable_timing: scan_en %s settles at %s %.1f ps after its port (%.1f ps), last at %s, %.1f ps ahead of its next clock edge less setup and uncertainty" \
      $label $where $settle $start $pin $slack]
  }
}

# Write every SE pin's figures
set handle [open $out/se_pins.rpt w]
puts $handle "# SE pins at $corner: setup and hold slack and the delay from the scan_en port, for scan_en rising and falling, in ps"
puts $handle "# pin setup_rise setup_fall hold_rise hold_fall settle_rise settle_fall"
foreach pin $se_pins {
  set name [get_full_name $pin]
  set fields [list $name]
  foreach index {0 0 0 0 1 1} key {rise,max fall,max rise,min fall,min rise,max fall,max} {
    if {[dict exists $results $key,pins $name]} {
      lappend fields [format %.1f [lindex [dict get $results $key,pins $name] $index]]
    } else {
      lappend fields -
    }
  }
  puts $handle [join $fields " "]
}
close $handle
puts "scan_enable_timing: wrote every SE pin's figures to $out/se_pins.rpt"

# Show the worst paths
foreach transition {rise fall} {
  foreach side {max min} {
    report_checks -${transition}_from $port -path_delay $side -fields {slew cap fanout} -digits 1
  }
}

if {$failures} {
  finish
}
puts "scan_enable_timing: PASS, $level at $corner"
