# Shared steps of the timing scripts

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "$::prefix: FAIL $message"
}

proc finish {} {
  puts "$::prefix: FAILED, $::failures checks failed in $::subject at $::corner"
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
  puts "$::prefix: $variable = $file"
  if {$file ne "none" && ![file exists $file]} {
    puts "$::prefix: FAIL $file is missing"
    puts "$::prefix: FAILED, an input is missing"
    exit 1
  }
  return $file
}

# Read the corner's cells and the SRAM
# The kit's SIMPLE libraries have a timing group on an output pin, which OpenSTA reports on every read. Where the
# kit ships two releases of a library (SIMPLE RVT at FF), the later one is read, as in the flow.
proc read_cells {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  puts "$::prefix: read the $corner cells of R, L and SL and the SRAM's typical view"
}

# Return the top's slices, failing a missing one or one left a black box
proc top_slices {} {
  set slices [lsort [lmap cell [get_cells -filter "ref_name == plhd_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 4} {
    fail "the top holds [llength $slices] slices, not 4"
  }
  foreach slice $slices {
    if {[[get_cells $slice] is_leaf]} {
      fail "$slice is a black box: the slice netlist did not link"
    }
  }
  return $slices
}

# Count the linked leaf instances, failing those without a timing view
proc count_leaves {} {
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
  return $leaves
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

# Find the drivers whose nets the parasitics miss
# The tree builder's dummy loads drive nothing, so they have no parasitics to miss.
proc check_annotation {spefs} {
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
    puts "$::prefix: every loaded net annotated from [join $spefs { and }]"
  }
}

# Let the clock gates that a test mode holds open pass the clock
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, so every register behind it would go
# untimed. Those pins are marked unknown instead, which keeps the gate's own delays in the clock path.
proc open_held_gates {mode} {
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
    puts "$::prefix: [llength $opened] clock gate enables held at 1 in $mode, marked unknown so that the gates pass the clock"
  }
}

# Sort a clock's registers into the top's own and each slice's
# The SRAM macros and clock gates are no sinks of the tree, so they are left out. A slice timed alone has all its
# registers under top.
proc registers_by_level {clock} {
  set found {}
  foreach clock_pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$clock_pin instance] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    set level [lindex [split [get_full_name $clock_pin] /] 0]
    dict lappend found [expr {$level in $::slices ? $level : "top"}] $clock_pin
  }
  return $found
}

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
      error "$::prefix: $cell has no clock-to-output arc at [get_full_name $clock_pin]"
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
    error "$::prefix: the clock net at [get_full_name $pin] has no driver"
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
    error "$::prefix: the clock passes [get_full_name $driver] with sense '$sense'"
  }
  return [dict get $::inversions $key]
}

# Return the clock arrival at a register, late (max), early (min) or midway between them (mid)
# An arrival that the clock's falling edge starts counts from that edge. An ideal clock has no insertion delay,
# whatever the timer propagates through an unbuilt clock net.
proc insertion {clock_pin {side mid}} {
  if {$::clocks eq "ideal"} {
    return 0.0
  }
  set edge [active_edge $clock_pin]
  if {$side eq "mid"} {
    set arrival [expr {([get_property $clock_pin arrival_max_$edge] + [get_property $clock_pin arrival_min_$edge]) / 2.0}]
  } else {
    set arrival [get_property $clock_pin arrival_${side}_$edge]
  }
  if {($edge eq "fall") != [inverted $clock_pin]} {
    set clock [lindex [get_property $clock_pin clocks] 0]
    set arrival [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 1]]}]
  }
  return $arrival
}

# Return the mean clock arrival over a list of register clock pins
proc mean_insertion {clock_pins {side mid}} {
  set sum 0.0
  foreach clock_pin $clock_pins {
    set sum [expr {$sum + [insertion $clock_pin $side]}]
  }
  return [expr {$sum / [llength $clock_pins]}]
}
