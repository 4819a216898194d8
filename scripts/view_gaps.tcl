# Slack at the slices' pins through their timing views, against flat timing
# Run after scripts/flat_timing.sh: MODE=func CORNER=FF sta -no_init -no_splash -exit scripts/view_gaps.tcl
# The top is linked over the slice's Liberty view of the corner, as the top's flow and sign-off time it, with the
# clocks and plain port delays that flat timing wrote for the same mode and corner. Each slice pin's worst setup and
# hold slack through the pin is set beside flat timing's (crossing.rpt), and the gap, view less flat, is what the
# view hides: the margin that the top's flow must keep at that pin so that flat timing meets it.

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func bist shift capture} || $corner ni {SS FF}} {
  puts "view_gaps: FAIL MODE must be func, bist, shift or capture and CORNER SS or FF"
  puts "view_gaps: FAILED"
  exit 1
}
set flat [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat/${mode}_$corner"}]
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/plhd_slice"}]
set failures 0
puts "view_gaps: mode $mode, corner $corner, flat timing's results in $flat"

proc fail {message} {
  global failures
  incr failures
  puts "view_gaps: FAIL $message"
}
proc need {file} {
  if {![file exists $file]} {
    puts "view_gaps: FAIL $file is missing"
    puts "view_gaps: FAILED, an input is missing"
    exit 1
  }
  return $file
}

# Take the same netlist and parasitics of the top that flat timing took, as its log names them
set flat_log [expr {[info exists ::env(FLAT_LOG)] ? $::env(FLAT_LOG) : "[file dirname $flat]/${mode}_$corner.log"}]
set handle [open [need $flat_log]]
set log [read $handle]
close $handle
foreach {variable name} {FLAT_TOP_NETLIST top_netlist FLAT_TOP_SPEF top_spef} {
  if {![regexp -line "^flat_timing: $variable = (\\S+)\$" $log -> file]} {
    puts "view_gaps: FAIL flat timing's log does not name its $variable"
    puts "view_gaps: FAILED"
    exit 1
  }
  set $name [need $file]
  puts "view_gaps: $variable = $file"
}
if {$top_spef eq "none"} {
  puts "view_gaps: FAIL flat timing ran without parasitics"
  puts "view_gaps: FAILED"
  exit 1
}

# Read the corner's cells, the SRAM and the slice's view
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set view $slice_dir/views/plhd_slice_[dict get {SS slow FF fast} $corner].lib
read_liberty [need $view]
read_verilog $top_netlist
link_design plhd
set slices [lsort [lmap cell [get_cells -filter "ref_name == plhd_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  fail "the top holds [llength $slices] slices, not 4"
}
foreach slice $slices {
  if {![[get_cells $slice] is_leaf]} {
    fail "$slice is not linked to the view $view"
  }
}
read_spef $top_spef
puts "view_gaps: linked plhd over $view, parasitics $top_spef"

# Read flat timing's constraints of this mode and corner
read_sdc [need $flat/clocks.sdc]
set_propagated_clock [all_clocks]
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
}
read_sdc [need $flat/ports.sdc]

# Read flat timing's slack at each slice pin
# A line is: pin direction setup top slice hold early launch capture start end, with '-' where a side was not timed.
set handle [open [need $flat/crossing.rpt]]
set rows {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line " "]
  if {[llength $fields] != 11 || [lindex $fields 1] ni {input output}} {
    fail "cannot read this line of $flat/crossing.rpt: $line"
    continue
  }
  lappend rows [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] [lindex $fields 5]]
}
close $handle
if {![llength $rows]} {
  fail "$flat/crossing.rpt lists no slice pin"
}

# Time each pin through the view and take the gaps
proc worst_through {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "-"
  }
  format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set gaps {}
set handle [open $flat/view_gaps.rpt w]
puts $handle "# Slice pins in $mode at $corner: setup slack through the view, flat and their gap (view less flat), then the same for hold, in ps"
puts $handle "# pin direction view_setup flat_setup gap_setup view_hold flat_hold gap_hold"
set compared 0
foreach row $rows {
  lassign $row name direction flat_setup flat_hold
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "$name is not a pin of the linked top"
    continue
  }
  set fields [list $name $direction]
  foreach side {max min} flat_slack [list $flat_setup $flat_hold] {
    set view_slack [worst_through $pin $side]
    if {$flat_slack eq "-" || $view_slack eq "-"} {
      if {$flat_slack ne $view_slack} {
        fail "$name is timed on one side only ($side: view $view_slack, flat $flat_slack)"
      }
      lappend fields $view_slack $flat_slack -
      continue
    }
    set gap [expr {$view_slack - $flat_slack}]
    lappend fields $view_slack $flat_slack [format %.1f $gap]
    set key $direction,$side
    if {![dict exists $gaps $key] || $gap > [lindex [dict get $gaps $key] 0]} {
      dict set gaps $key [list $gap $name $view_slack $flat_slack]
    }
    incr compared
  }
  puts $handle [join $fields " "]
}
close $handle
puts "view_gaps: $compared slacks compared, every pin in $flat/view_gaps.rpt"
foreach key {input,min output,max input,max output,min} label {"input hold" "output setup" "input setup" "output hold"} {
  if {![dict exists $gaps $key]} {
    puts "view_gaps: $label: no pin timed"
    continue
  }
  lassign [dict get $gaps $key] gap name view_slack flat_slack
  puts [format "view_gaps: %s: largest gap %.1f ps at %s (view %.1f ps, flat %.1f ps)" $label $gap $name $view_slack $flat_slack]
}
if {$failures} {
  puts "view_gaps: FAILED, $failures checks failed"
  exit 1
}
puts "view_gaps: DONE, $mode at $corner"
