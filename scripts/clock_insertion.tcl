# Clock insertion across the hierarchy

set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  puts "clock_insertion: FAIL CORNER must be SS or FF, not '$corner'"
  puts "clock_insertion: FAILED"
  exit 1
}
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/clock_insertion"}]
file mkdir $out
set failures 0
puts "clock_insertion: corner $corner, report in $out/$corner.rpt"

proc fail {message} {
  global failures
  incr failures
  puts "clock_insertion: FAIL $message"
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
  puts "clock_insertion: $variable = $file"
  if {$file ne "none" && ![file exists $file]} {
    puts "clock_insertion: FAIL $file is missing"
    puts "clock_insertion: FAILED, an input is missing"
    exit 1
  }
  return $file
}

set top_netlist [input_file CLOCK_TOP_NETLIST build/signoff/plhd/layout/final.v build/plhd/final.v]
set slice_netlist [input_file CLOCK_SLICE_NETLIST build/signoff/plhd_slice/layout/final.v build/plhd_slice/final.v]
set top_spef [input_file CLOCK_TOP_SPEF build/signoff/plhd/parasitics/$corner.spef build/plhd/final.spef]
set slice_spef [input_file CLOCK_SLICE_SPEF build/signoff/plhd_slice/parasitics/$corner.spef build/plhd_slice/final.spef]
set sdc [input_file CLOCK_SDC constraints/plhd/func.sdc constraints/plhd/func.sdc]

# Read the corner's cells and the SRAM
# Where the kit ships two releases of a library (SIMPLE RVT at FF), the later one is read, as in the flow.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Link the top over the slice's own netlist
read_verilog $slice_netlist
read_verilog $top_netlist
link_design plhd
set slices [lsort [lmap cell [get_cells -filter "ref_name == plhd_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  fail "the top holds [llength $slices] slices, not 4"
}
foreach slice $slices {
  if {[[get_cells $slice] is_leaf]} {
    fail "$slice is a black box: the slice netlist did not link"
  }
}

# Read each level's parasitics
if {($top_spef eq "none") != ($slice_spef eq "none")} {
  fail "parasitics are given for one level only"
}
if {$top_spef eq "none"} {
  puts "clock_insertion: no parasitics, so wires are ideal and the figures are no measurement of the tree"
} else {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# Read the functional clocks, test modes and port drivers
# Only the part of the constraints before the port delays is read. The on-chip variation derates are then removed,
# so that each figure is the corner's own delay.
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set split [lsearch -regexp $lines {^\s*source\s+\S*sdc\.tcl\s*$}]
if {$split < 0} {
  set split [llength $lines]
}
set handle [open $out/clocks_$corner.sdc w]
puts $handle [join [lrange $lines 0 [expr {$split - 1}]] \n]
close $handle
read_sdc $out/clocks_$corner.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# Let the clock gates whose enable is held at 1 pass the clock
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, so those pins are marked unknown.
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
  puts "clock_insertion: [llength $opened] clock gate enables held at 1, marked unknown so that the gates pass the clock"
}
puts "clock_insertion: read the clocks of $sdc without derates: [lmap clock [all_clocks] {get_property $clock name}]"

# Find the edge on which a register's clock pin acts, once for each cell type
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
      error "clock_insertion: $cell has no clock-to-output arc at [get_full_name $clock_pin]"
    }
  }
  return [dict get $::active_edges $cell]
}

# Tell whether a pin sees its clock inverted, from the sense of each cell in the tree above it
# The kit has no falling-edge flop with reset, so such a register (the TAP's tdo_enable) is a rising-edge cell
# behind an inverter, and its active edge comes from the clock's falling edge.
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
    error "clock_insertion: the clock net at [get_full_name $pin] has no driver"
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
    error "clock_insertion: the clock passes [get_full_name $driver] with sense '$sense'"
  }
  return [dict get $::inversions $key]
}

# Return the arrival of a clock's active edge at a pin, midway between early and late
# An arrival that the clock's falling edge starts counts from that edge.
proc insertion {clock_pin clock edge} {
  set arrival [expr {([get_property $clock_pin arrival_max_$edge] + [get_property $clock_pin arrival_min_$edge]) / 2.0}]
  if {($edge eq "fall") != [inverted $clock_pin]} {
    set arrival [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 1]]}]
  }
  return $arrival
}

# Return min, mean and max of a list, and max less min
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# Measure each clock's arrival at every register and macro clock pin
# Clock gates pass the clock and are no sinks. Lockup latches count with the registers, since the tree clocks them.
set report [open $out/$corner.rpt w]
puts $report "# Clock insertion at $corner, ps from the clock port, without on-chip variation"
puts $report "# clock level registers min mean max skew"
set macros {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set levels {}
  foreach clock_pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$clock_pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    set arrival [insertion $clock_pin $clock [active_edge $clock_pin]]
    if {[string match fakeram* $cell]} {
      lappend macros [list $name [get_full_name $clock_pin] $arrival [get_property $clock_pin slew_max_rise]]
      continue
    }
    set level [lindex [split [get_full_name $clock_pin] /] 0]
    dict lappend levels [expr {$level in $slices ? $level : "top"}] $arrival
    dict lappend levels all $arrival
  }
  if {![dict exists $levels all]} {
    fail "$name reaches no register"
    continue
  }
  foreach level [concat all top $slices] {
    if {![dict exists $levels $level]} continue
    set values [dict get $levels $level]
    lassign [summary $values] low mean high skew
    set line [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %7.1f" $name $level [llength $values] $low $mean $high $skew]
    puts "clock_insertion: $line"
    puts $report $line
  }
}

# Count the registers that no clock reaches
set unclocked {}
foreach clock_pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$clock_pin instance] ref_name]]} continue
  if {![llength [get_property $clock_pin clocks]]} {
    lappend unclocked [get_full_name $clock_pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 4]"
}

# List the macros' clock pins
puts $report "# macro clock pins: clock pin arrival slew"
puts "clock_insertion: [llength $macros] SRAM clock pins"
foreach macro [lsort -index 1 $macros] {
  lassign $macro name pin arrival slew
  set line [format "%-9s %-44s %8.1f %6.1f" $name $pin $arrival $slew]
  puts "clock_insertion:   $line"
  puts $report $line
}
if {![llength $macros]} {
  fail "no SRAM clock pin is clocked"
}

# Measure each slice's clock pin as its timing view sees it
# The view's clk pin stands for the loads of the slice's clock net, so their arrival and transition are given.
puts $report "# slice clock pins: slice loads arrival_min arrival_max slew_max"
set clk [get_clocks clk]
foreach slice $slices {
  set inside {}
  set iterator [[[get_pins $slice/clk] net] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [$pin is_load] && [string match $slice/* [get_full_name $pin]]} {
      lappend inside [get_full_name $pin]
    }
  }
  $iterator finish
  if {![llength $inside]} {
    fail "$slice/clk drives no cell inside the slice"
    continue
  }
  set arrivals {}
  set slews {}
  foreach name $inside {
    set pin [get_pins $name]
    lappend arrivals [insertion $pin $clk rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set line [format "%-9s %3d %8.1f %8.1f %6.1f" $slice [llength $inside] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
  puts "clock_insertion: clk pin of $line"
  puts $report $line
}
close $report

if {$failures} {
  puts "clock_insertion: FAILED, $failures checks failed at $corner"
  exit 1
}
puts "clock_insertion: PASS at $corner, report in $out/$corner.rpt"
