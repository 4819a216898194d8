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
set failures 0
puts "scan_enable_timing: level $level, corner $corner, reports in $out"

proc fail {message} {
  global failures
  incr failures
  puts "scan_enable_timing: FAIL $message"
}

proc finish {} {
  puts "scan_enable_timing: FAILED, $::failures checks failed in $::level at $::corner"
  exit 1
}

# Take an input from its variable, else from signoff's run, unless the flow has written a newer one since
proc input_file {variable signoff_file flow_file} {
  if {[info exists ::env($variable)]} {
    set file $::env($variable)
  } elseif {[file exists $signoff_file] && (![file exists $flow_file] || [file mtime $signoff_file] >= [file mtime $flow_file])} {
    set file $signoff_file
  } else {
    set file $flow_file
  }
  puts "scan_enable_timing: $variable = $file"
  if {$file ne "none" && ![file exists $file]} {
    puts "scan_enable_timing: FAIL $file is missing"
    puts "scan_enable_timing: FAILED, an input is missing"
    exit 1
  }
  return $file
}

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
# The kit's SIMPLE libraries have a timing group on an output pin, which OpenSTA reports on every read. Where the
# kit ships two releases of a library (SIMPLE RVT at FF), the later one is read, as in the flow.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
puts "scan_enable_timing: read the $corner cells of R, L and SL and the SRAM's typical view"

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
  set slices [lsort [lmap cell [get_cells -filter "ref_name == plhd_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 4} {
    fail "the top holds [llength $slices] slices, not 4"
  }
  foreach slice $slices {
    if {[[get_cells $slice] is_leaf]} {
      fail "$slice is a black box: the slice netlist did not link"
    }
  }
}
set leaves 0
set unbound {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $inst]
  }
}
$iterator finish
if {[llength $unbound]} {
  fail "[llength $unbound] instances have no timing view, such as [lrange $unbound 0 4]"
}
puts "scan_enable_timing: linked $level[expr {[llength $slices] ? " with [join $slices {, }]" : ""}], $leaves leaf instances"
set port [get_ports -quiet scan_en]
if {$port eq ""} {
  fail "$level has no scan_en port"
  finish
}

# Check whether a driver has a load
proc loaded {pin} {
  set iterator [[$pin net] connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      set found 1
    }
  }
  $iterator finish
  return $found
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

  # Find the drivers whose nets the parasitics miss
  # The tree builder's dummy loads drive nothing, so they have no parasitics to miss.
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
    fail "cannot read the parasitic annotation report"
  }
  set section missing
  set missing {}
  set partial {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      if {$pin eq "" || ([$pin net] ne "NULL" && [loaded $pin])} {
        lappend $section $name
      }
    }
  }
  if {[llength $missing] || [llength $partial]} {
    fail "[llength $missing] loaded nets without parasitics, such as [lrange $missing 0 3],\
      and [llength $partial] with some loads left out, such as [lrange $partial 0 3]"
  } else {
    puts "scan_enable_timing: every loaded net annotated from [join $spefs { and }]"
  }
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
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, so every register behind it would go
# untimed. Those pins are marked unknown instead, which keeps the gate's own delays in the clock path.
set opened {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend opened $pin
    }
  }
}
if {[llength $opened]} {
  set_logic_dc $opened
  puts "scan_enable_timing: [llength $opened] clock gate enables held at 1 in shift mode, marked unknown so that the gates pass the clock"
}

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

# Return the edge on which a register's clock pin acts, once for each cell type
set active_edges {}
proc active_edge {clock_pin} {
  set cell [get_property [$clock_pin instance] ref_name]
  if {![dict exists $::active_edges $cell]} {
    foreach timing_edge [get_timing_edges -from $clock_pin] {
      if {[$timing_edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        dict set ::active_edges $cell [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      }
    }
    if {![dict exists $::active_edges $cell]} {
      error "scan_enable_timing: $cell has no clock-to-output arc at [get_full_name $clock_pin]"
    }
  }
  return [dict get $::active_edges $cell]
}

# Tell whether a pin sees its clock inverted, from the sense of each cell in the tree above it
set inversions {}
proc inverted {pin} {
  set net [$pin net]
  set key [get_full_name $net]
  if {[dict exists $::inversions $key]} {
    return [dict get $::inversions $key]
  }
  set driver ""
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_top_level_port] || ([$other is_leaf] && [$other is_driver])} {
      set driver $other
    }
  }
  $iterator finish
  if {$driver eq ""} {
    error "scan_enable_timing: the clock net at [get_full_name $pin] has no driver"
  }
  if {[$driver is_top_level_port]} {
    dict set ::inversions $key 0
    return 0
  }
  set sense ""
  foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
    if {![sta::is_clock $input]} continue
    foreach timing_edge [get_timing_edges -from $input -to $driver] {
      set sense [get_property $timing_edge sense]
    }
    set upstream [inverted $input]
    break
  }
  if {$sense eq "positive_unate"} {
    dict set ::inversions $key $upstream
  } elseif {$sense eq "negative_unate"} {
    dict set ::inversions $key [expr {!$upstream}]
  } else {
    error "scan_enable_timing: the clock passes [get_full_name $driver] with sense '$sense'"
  }
  return [dict get $::inversions $key]
}

# Return the late (max) or early (min) clock arrival at a register
# An arrival that the clock's falling edge starts counts from that edge.
proc insertion {clock_pin side} {
  set edge [active_edge $clock_pin]
  set arrival [get_property $clock_pin arrival_${side}_$edge]
  if {($edge eq "fall") != [inverted $clock_pin]} {
    set clock [lindex [get_property $clock_pin clocks] 0]
    set arrival [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 1]]}]
  }
  return $arrival
}

# Measure the mean clock arrival at the level's own registers of clk
# The SRAM macros and clock gates are no sinks of the tree, so they are left out. An ideal clock has no insertion
# delay, whatever the timer propagates through an unbuilt clock net.
set registers {}
foreach clock_pin [all_registers -clock clk -clock_pins] {
  set cell [get_property [$clock_pin instance] ref_name]
  if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
  if {[lindex [split [get_full_name $clock_pin] /] 0] in $slices} continue
  lappend registers $clock_pin
}
if {![llength $registers]} {
  fail "clk reaches none of the $level's own registers"
  finish
}
set mean {max 0.0 min 0.0}
if {$clocks eq "propagated"} {
  foreach side {max min} {
    set sum 0.0
    foreach clock_pin $registers {
      set sum [expr {$sum + [insertion $clock_pin $side]}]
    }
    dict set mean $side [expr {$sum / [llength $registers]}]
  }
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
