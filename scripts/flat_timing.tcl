# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func bist shift capture} || $corner ni {SS FF}} {
  puts "flat_timing: FAIL MODE must be func, bist, shift or capture and CORNER SS or FF, not '$mode' and '$corner'"
  puts "flat_timing: FAILED"
  exit 1
}
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat/${mode}_$corner"}]
file mkdir $out
set failures 0
puts "flat_timing: mode $mode, corner $corner, reports in $out"

proc fail {message} {
  global failures
  incr failures
  puts "flat_timing: FAIL $message"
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
  puts "flat_timing: $variable = $file"
  if {$file ne "none" && ![file exists $file]} {
    puts "flat_timing: FAIL $file is missing"
    puts "flat_timing: FAILED, an input is missing"
    exit 1
  }
  return $file
}

set top_netlist [input_file FLAT_TOP_NETLIST build/signoff/plhd/layout/final.v build/plhd/final.v]
set slice_netlist [input_file FLAT_SLICE_NETLIST build/signoff/plhd_slice/layout/final.v build/plhd_slice/final.v]
set top_spef [input_file FLAT_TOP_SPEF build/signoff/plhd/parasitics/$corner.spef build/plhd/final.spef]
set slice_spef [input_file FLAT_SLICE_SPEF build/signoff/plhd_slice/parasitics/$corner.spef build/plhd_slice/final.spef]
set sdc [input_file FLAT_SDC constraints/plhd/$mode.sdc constraints/plhd/$mode.sdc]
set slice_sdc [input_file FLAT_SLICE_SDC constraints/plhd_slice/$mode.sdc constraints/plhd_slice/$mode.sdc]
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS must be propagated or ideal, not '$clocks'"
  puts "flat_timing: FAILED"
  exit 1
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
puts "flat_timing: read the $corner cells of R, L and SL and the SRAM's typical view"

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
puts "flat_timing: linked plhd with [join $slices {, }], $leaves leaf instances"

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
# Read them before the constraints, whose port delays take the mean clock arrival from timed clock pins.
if {($top_spef eq "none") != ($slice_spef eq "none")} {
  fail "parasitics are given for one level only"
}
if {$top_spef eq "none"} {
  puts "flat_timing: no parasitics, so wires are ideal and the figures are not sign-off figures"
} else {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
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
    puts "flat_timing: every loaded net annotated from $top_spef and $slice_spef"
  }
}

# Let the clock gates that a test mode holds open pass the clock
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, so every register behind it would go
# untimed. Those pins are marked unknown instead, which keeps the gate's own delays in the clock path.
proc open_held_gates {} {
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
    puts "flat_timing: [llength $opened] clock gate enables held at 1 in $::mode, marked unknown so that the gates pass the clock"
  }
}

# Prepare the constraints' port delays
# The constraints load the signoff helper after their case analysis and before their port delays, which count from
# the mean clock arrival at the registers. The gates are opened there, so that the mean takes every register, and the
# helper is wrapped to take the mean over the top's own registers, as the top's own timing does. The flat design
# would otherwise average the slices' registers and the SRAMs in.
proc prepare_port_delays {command code result operation} {
  if {[file tail [lindex $command 1]] ne "sdc.tcl"} {
    return
  }
  open_held_gates
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::flat_latencies [concat $skip fakeram_256x64]] {
      dict for {pin corners} $pins {
        if {[lindex [split [get_full_name $pin] /] 0] ni $::slices} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave prepare_port_delays

# Read the mode's constraints
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
open_held_gates
foreach clock [all_clocks] {
  if {[$clock is_propagated] != ($clocks eq "propagated")} {
    fail "clock [get_property $clock name] is not $clocks after the constraints"
  }
}
puts "flat_timing: read $sdc, clocks $clocks"
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "flat_timing: $clock port delays count from $pin"
  }
}

# Report slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "flat_timing: hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
if {$setup_wns < 0} {
  fail [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  fail [format "hold slack %.1f ps" $hold_wns]
}

# Report the worst paths
puts "flat_timing: worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
puts "flat_timing: worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 100 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 100 -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Read the hop's budget from the slice's constraints
# The slice counts its port delays from its own mean clock arrival. What the top takes of the cycle is the slice's
# port delay, the slice keeps the rest after uncertainty, and the slice's minimum delays are what it expects at least.
set handle [open $slice_sdc]
set text [read $handle]
close $handle
set budget {}
foreach {key pattern} {
  period {create_clock -name clk -period ([0-9.]+)}
  uncertainty {set_clock_uncertainty -setup ([0-9.]+)}
  input_ports {set slice_inputs \[get_ports \{([^\}]*)\}\]}
  output_ports {set slice_outputs \[get_ports \{([^\}]*)\}\]}
  input_max {set_input_delay \{\*\}\$outside -max ([0-9.]+) \$slice_inputs}
  input_min {set_input_delay \{\*\}\$outside -min ([0-9.]+) \$slice_inputs}
  output_max {set_output_delay \{\*\}\$outside -max ([0-9.]+) \$slice_outputs}
  output_min {set_output_delay \{\*\}\$outside -min ([0-9.]+) \$slice_outputs}
} {
  if {![regexp $pattern $text -> value]} {
    fail "$slice_sdc has no $key in the form that this script reads"
    puts "flat_timing: FAILED, $failures checks failed"
    exit 1
  }
  dict set budget $key $value
}
set cycle [expr {[dict get $budget period] - [dict get $budget uncertainty]}]
puts [format "flat_timing: hop budget in %s: %.0f ps after uncertainty, top %.0f ps in and %.0f out, slice %.0f ps in and %.0f out" \
  $mode $cycle [dict get $budget input_max] [dict get $budget output_max] \
  [expr {$cycle - [dict get $budget input_max]}] [expr {$cycle - [dict get $budget output_max]}]]

# Tell whether case analysis holds a slice pin or nothing outside the slice connects to it
# Hierarchical pins carry no logic value of their own, so the leaf pins on their net are asked.
proc idle_reason {pin slice} {
  set iterator [[$pin net] connected_pin_iterator]
  set held 0
  set outside 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [sta::pin_sim_logic_value $other] in {0 1}} {
      set held 1
    }
    if {([$other is_leaf] || [$other is_top_level_port]) && ![string match $slice/* [get_full_name $other]]} {
      set outside 1
    }
  }
  $iterator finish
  if {$held} {
    return constant
  }
  if {!$outside} {
    return unconnected
  }
  return ""
}

# Return the clock arrival at a register, midway between early and late
# An ideal clock has no insertion delay, whatever the timer propagates through an unbuilt clock net.
proc insertion {clock_pin} {
  if {$::clocks eq "ideal"} {
    return 0.0
  }
  return [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}]
}

# Find a register's clock pin
proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[sta::pin_direction $candidate] eq "input" && [sta::is_clock $candidate]} {
      return $candidate
    }
  }
  return ""
}

# Measure the mean clock arrival over each slice's flops, as the slice's constraints take it, and over the top's
set flops {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [$clock_pin instance] ref_name]]} continue
  set level [lindex [split [get_full_name $clock_pin] /] 0]
  dict lappend flops [expr {$level in $slices ? $level : "top"}] $clock_pin
}
set mean {}
foreach level [concat top $slices] {
  if {![dict exists $flops $level]} {
    fail "$level has no clocked flops"
    dict set mean $level 0.0
    continue
  }
  set sum 0.0
  foreach clock_pin [dict get $flops $level] {
    set sum [expr {$sum + [insertion $clock_pin]}]
  }
  dict set mean $level [expr {$sum / [llength [dict get $flops $level]]}]
  puts [format "flat_timing: %s mean clock arrival %.1f ps over %d flops" $level [dict get $mean $level] \
    [llength [dict get $flops $level]]]
}

# Time every budgeted slice pin
# The hop is split where it crosses the slice's outline: at the first slice pin on the way in, and at the slice's
# driver on the way out, so that the wire between the levels counts to the top, as the budget gives it the spine.
set rows {}
set untimed {}
set idle {}
foreach slice $slices {
  puts "flat_timing: timing the paths through each pin of $slice"
  foreach direction {input output} {
    set pins [get_pins [lmap pattern [dict get $budget ${direction}_ports] {string cat $slice/ $pattern}]]
    foreach pin $pins {
      set name [get_full_name $pin]
      set reason [idle_reason $pin $slice]
      if {$reason ne ""} {
        dict lappend idle $reason $name
        continue
      }
      set row [dict create slice $slice pin $name direction $direction]
      foreach side {max min} {
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          lappend untimed "$name ($side)"
          continue
        }
        set end [lindex $ends 0]
        set crossing ""
        foreach point [get_property $end points] {
          set inside [string match $slice/* [get_full_name [get_property $point pin]]]
          if {$direction eq "input" && $inside} {
            set crossing [get_property $point arrival]
            break
          }
          if {$direction eq "output" && $inside} {
            set crossing [get_property $point arrival]
          }
        }
        set launch [clock_pin_of [get_property $end startpoint]]
        set capture [expr {[$end is_check] ? [get_property $end endpoint_clock_pin] : ""}]
        dict set row $side slack [sta::time_sta_ui [$end slack]]
        dict set row $side share [expr {$crossing - [dict get $mean $slice]}]
        dict set row $side start [get_full_name [get_property $end startpoint]]
        dict set row $side end [get_full_name [get_property $end endpoint]]
        if {$launch ne "" && $capture ne "NULL" && $capture ne ""} {
          dict set row $side launch [insertion $launch]
          dict set row $side capture [insertion $capture]
        }
      }
      lappend rows $row
    }
  }
}
puts "flat_timing: [llength $rows] slice pins timed"
dict for {reason names} $idle {
  puts "flat_timing: [llength $names] slice pins $reason in $mode, such as [lrange $names 0 3]"
}
if {[llength $untimed]} {
  fail "[llength $untimed] slice pins have no timed path, such as [lrange $untimed 0 5]"
}

# Write every slice pin's paths
set handle [open $out/crossing.rpt w]
puts $handle "# Slice pins in $mode at $corner: setup slack, the top's and the slice's share of the hop, hold slack, the"
puts $handle "# earliest arrival after the slice's mean clock, and the launch and capture clock arrivals, in ps."
puts $handle "# pin direction setup top slice hold early launch capture start end"
foreach row $rows {
  set fields [list [dict get $row pin] [dict get $row direction]]
  foreach side {max min} {
    if {![dict exists $row $side]} {
      lappend fields - - -
      continue
    }
    set share [dict get $row $side share]
    set used [expr {$cycle - [dict get $row $side slack]}]
    if {$side eq "max"} {
      set top [expr {[dict get $row direction] eq "input" ? $share : $used - $share}]
      set own [expr {[dict get $row direction] eq "input" ? $used - $share : $share}]
      lappend fields [format %.1f [dict get $row $side slack]] [format %.1f $top] [format %.1f $own]
    } else {
      lappend fields [format %.1f [dict get $row $side slack]] [format %.1f $share]
    }
  }
  foreach key {launch capture} {
    lappend fields [expr {[dict exists $row max $key] ? [format %.1f [dict get $row max $key]] : "-"}]
  }
  foreach key {start end} {
    lappend fields [expr {[dict exists $row max $key] ? [dict get $row max $key] : "-"}]
  }
  puts $handle [join $fields " "]
}
close $handle
puts "flat_timing: wrote every slice pin's paths to $out/crossing.rpt"

# Summarize each slice's pins against the hop's budget
proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [format "%.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
}

# Return the values of {value pin} pairs
proc firsts {pairs} {
  return [lmap {value pin} $pairs {set value}]
}

# Return the count and the worst of the pins past a limit, as {count value pin}
proc past {pairs limit sense} {
  set count 0
  set worst {}
  foreach {value pin} $pairs {
    set beyond [expr {$sense eq "above" ? $value > $limit : $value < $limit}]
    if {!$beyond} continue
    incr count
    if {![llength $worst] || ($sense eq "above" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
      set worst [list $value $pin]
    }
  }
  return [concat $count $worst]
}

set worst {}
foreach slice $slices {
  foreach direction {input output} {
    set top_limit [dict get $budget ${direction}_max]
    set own_limit [expr {$cycle - $top_limit}]
    set early_limit [dict get $budget ${direction}_min]
    foreach list {setup hold top_shares own_shares early launch capture skew offset} {
      set $list {}
    }
    foreach row $rows {
      if {[dict get $row slice] ne $slice || [dict get $row direction] ne $direction} continue
      set pin [dict get $row pin]
      if {[dict exists $row max]} {
        set slack [dict get $row max slack]
        set share [dict get $row max share]
        set used [expr {$cycle - $slack}]
        set top [expr {$direction eq "input" ? $share : $used - $share}]
        lappend setup $slack $pin
        lappend top_shares $top $pin
        lappend own_shares [expr {$used - $top}] $pin
        if {![dict exists $worst $direction,max] || $slack < [lindex [dict get $worst $direction,max] 0]} {
          dict set worst $direction,max [list $slack $pin]
        }
        if {[dict exists $row max launch]} {
          set launch_time [dict get $row max launch]
          set capture_time [dict get $row max capture]
          lappend launch $launch_time
          lappend capture $capture_time
          lappend skew [expr {$capture_time - $launch_time}]
          lappend offset [expr {$direction eq "input" ? $launch_time - [dict get $mean $slice] : [dict get $mean $slice] - $capture_time}]
        }
      }
      if {[dict exists $row min]} {
        set slack [dict get $row min slack]
        lappend hold $slack $pin
        lappend early [dict get $row min share] $pin
        if {![dict exists $worst $direction,min] || $slack < [lindex [dict get $worst $direction,min] 0]} {
          dict set worst $direction,min [list $slack $pin]
        }
      }
    }
    set label [expr {$direction eq "input" ? "top to slice" : "slice to top"}]
    puts "flat_timing: $slice $label, [expr {[llength $setup] / 2}] pins"
    puts "flat_timing:   setup slack [spread [firsts $setup]] ps, hold slack [spread [firsts $hold]] ps"
    puts [format "flat_timing:   top share %s ps (budget %.0f), slice share %s ps (budget %.0f)" \
      [spread [firsts $top_shares]] $top_limit [spread [firsts $own_shares]] $own_limit]
    puts [format "flat_timing:   earliest data %s ps after the slice's mean clock (at least %.0f)" \
      [spread [firsts $early]] $early_limit]
    set top_side [expr {$direction eq "input" ? "launch" : "capture"}]
    set slice_side [expr {$direction eq "input" ? "capture" : "launch"}]
    puts "flat_timing:   clock insertion at $corner: top registers [spread [set $top_side]] ps,\
      slice port registers [spread [set $slice_side]] ps, slice mean [format %.1f [dict get $mean $slice]] ps"
    puts "flat_timing:   clock skew, capture less launch: [spread $skew] ps"
    puts "flat_timing:   top registers' clock against the slice's mean, counted in the top's share: [spread $offset] ps"

    # Fail the pins past the budget
    lassign [past $top_shares $top_limit above] count value pin
    if {$count} {
      fail [format "%s %s: the top takes more than its %.0f ps at %d pins, %.1f ps at %s" \
        $slice $label $top_limit $count $value $pin]
    }
    lassign [past $own_shares $own_limit above] count value pin
    if {$count} {
      fail [format "%s %s: the slice takes more than its %.0f ps at %d pins, %.1f ps at %s" \
        $slice $label $own_limit $count $value $pin]
    }
    lassign [past $early $early_limit below] count value pin
    if {$count} {
      fail [format "%s %s: data %s the slice pin less than %.0f ps after the slice's mean clock at %d pins, %.1f ps at %s" \
        $slice $label [expr {$direction eq "input" ? "reaches" : "leaves"}] $early_limit $count $value $pin]
    }
  }
}

# Show the worst crossing paths
foreach key [lsort [dict keys $worst]] {
  lassign [split $key ,] direction side
  lassign [dict get $worst $key] slack pin
  puts [format "flat_timing: worst %s path through a slice %s: %.1f ps at %s" \
    [expr {$side eq "max" ? "setup" : "hold"}] $direction $slack $pin]
  report_checks -through [get_pins $pin] -path_delay $side -fields {slew cap fanout} -digits 1
}

if {$failures} {
  puts "flat_timing: FAILED, $failures checks failed in $mode at $corner"
  exit 1
}
puts "flat_timing: PASS, $mode at $corner"
