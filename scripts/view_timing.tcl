# Timing views against the netlist
# Run: LEVEL=plhd|plhd_slice CORNER=SS|FF SIDE=netlist, then SIDE=view or derated, sta -no_init -exit scripts/view_timing.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)
if {$level ni {plhd plhd_slice} || $corner ni {SS FF} || $side ni {netlist view derated}} {
  puts "view_timing: FAIL LEVEL must be plhd or plhd_slice, CORNER SS or FF and SIDE netlist, view or derated"
  puts "view_timing: FAILED"
  exit 1
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build/view_timing"}]
set role [dict get {SS slow FF fast} $corner]
file mkdir $out
set failures 0
puts "view_timing: $level at $corner, $side side, results in $out"

proc fail {message} {
  global failures
  incr failures
  puts "view_timing: FAIL $message"
}

proc need {file} {
  if {![file exists $file]} {
    puts "view_timing: FAIL $file is missing"
    puts "view_timing: FAILED, an input is missing"
    exit 1
  }
  return $file
}

# Build plain constraints from the level's functional SDC
# Every port delay is set to 0 against its clock, without driving cells, as the views were written. The view side
# keeps only what refers to clocks and ports, and the derated view side adds the global derates, which then apply to
# the model's delay arcs and not to its setup and hold checks.
set handle [open [need constraints/$level/func.sdc]]
set lines [split [read $handle] \n]
close $handle
set variables {}
set kept {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} {
    dict set variables $variable $clock
    continue
  }
  if {[regexp {^\s*(source|set_driving_cell)\s} $line]} continue
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+((?:-\w+\s+)*)-?[0-9.]+\s+(\S.*)$} $line -> indent command variable options objects]} {
    if {![dict exists $variables $variable]} {
      fail "cannot read this delay of constraints/$level/func.sdc: $line"
      continue
    }
    lappend kept "$indent$command -clock [dict get $variables $variable] [string trim $options] 0 $objects"
    continue
  }
  if {[regexp {\{\*\}\$|at_mean_arrival} $line]} {
    fail "cannot read this line of constraints/$level/func.sdc: $line"
    continue
  }
  if {$side ne "netlist" && [regexp {^\s*set_case_analysis\s} $line]} continue
  if {$side ne "netlist" && [regexp {^\s*set_timing_derate\s} $line] && ($side eq "view" || [string match {*\[*} $line])} continue
  lappend kept $line
}
set handle [open $out/${level}_${corner}_$side.sdc w]
puts $handle [join $kept \n]
close $handle

# Read the corner's cells, or the level's timing model in a wrapper of its own
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
if {$side eq "netlist"} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  if {$level eq "plhd"} {
    read_liberty [need $build/plhd_slice/views/plhd_slice_$role.lib]
  }
  read_verilog [need $build/$level/final.v]
  link_design $level
  read_spef [need $build/$level/final.spef]
} else {
  read_liberty [need $build/$level/views/${level}_$role.lib]

  # Copy the netlist's port declarations into the wrapper
  set handle [open [need $build/$level/final.v]]
  set declarations {}
  set names {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $level\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend declarations [string trim $line]
      lappend names $name
    } elseif {$inside && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $handle
  if {![llength $names]} {
    fail "found no port of $level in $build/$level/final.v"
  }
  set handle [open $out/${level}_view.v w]
  puts $handle "module ${level}_view ([join $names {, }]);"
  foreach declaration $declarations {
    puts $handle "  $declaration"
  }
  puts $handle "  $level u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $out/${level}_view.v
  link_design ${level}_view
}
read_sdc $out/${level}_${corner}_$side.sdc
set_propagated_clock [all_clocks]
puts "view_timing: read $out/${level}_${corner}_$side.sdc"

# Measure the worst setup and hold slack at each data port
set results {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set pin [sta::get_port_pin $port]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  lappend results [list $name $setup $hold]
}
set handle [open $out/${level}_${corner}_$side.txt w]
foreach row $results {
  puts $handle [join $row " "]
}
close $handle
puts "view_timing: [llength $results] ports measured"

# Compare the view with the netlist, port group by port group
if {$side ne "netlist"} {
  set handle [open [need $out/${level}_${corner}_netlist.txt]]
  set netlist {}
  foreach line [split [string trim [read $handle]] \n] {
    dict set netlist [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  set groups {}
  set unmatched {}
  foreach row $results {
    lassign $row name setup hold
    if {![dict exists $netlist $name]} {
      lappend unmatched $name
      continue
    }
    lassign [dict get $netlist $name] netlist_setup netlist_hold
    regsub {\[\d+\]$} $name "" group
    regsub {^(apb|tap|scan|sym|est|rpt|acc|win|cfg|bist)_.*$} $group {\1} group
    foreach check {setup hold} view_slack [list $setup $hold] netlist_slack [list $netlist_setup $netlist_hold] {
      set view_timed [expr {[string is double -strict $view_slack] && abs($view_slack) < 1e6}]
      set netlist_timed [expr {[string is double -strict $netlist_slack] && abs($netlist_slack) < 1e6}]
      if {!$view_timed && !$netlist_timed} continue
      if {!$view_timed || !$netlist_timed} {
        dict lappend groups $group,$check,untimed $name
        continue
      }
      set difference [expr {$view_slack - $netlist_slack}]
      if {![dict exists $groups $group,$check] || abs($difference) > abs([lindex [dict get $groups $group,$check] 0])} {
        dict set groups $group,$check [list $difference $name $view_slack $netlist_slack]
      }
    }
  }
  if {[llength $unmatched]} {
    fail "[llength $unmatched] ports of the view are not in the netlist, such as [lrange $unmatched 0 4]"
  }
  puts "view_timing: slack of the view less slack of the netlist, largest in each port group, ps"
  set handle [open $out/${level}_${corner}_$side.rpt w]
  puts $handle "# $level at $corner, $side side: port group, check, view less netlist, port, view slack, netlist slack (ps)"
  foreach key [lsort [dict keys $groups]] {
    lassign [split $key ,] group check untimed
    if {$untimed ne ""} {
      set line [format "%-12s %-5s untimed on one side at %d ports, such as %s" $group $check \
        [llength [dict get $groups $key]] [lindex [dict get $groups $key] 0]]
    } else {
      lassign [dict get $groups $key] difference name view_slack netlist_slack
      set line [format "%-12s %-5s %8.1f %-24s %10.1f %10.1f" $group $check $difference $name $view_slack $netlist_slack]
    }
    puts "view_timing:   $line"
    puts $handle $line
  }
  close $handle
}

if {$failures} {
  puts "view_timing: FAILED, $failures checks failed"
  exit 1
}
puts "view_timing: PASS, $level $side side at $corner"
